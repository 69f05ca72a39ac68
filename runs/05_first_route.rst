Runs 8 and 9: clock tree and routing of the lane
================================================

The placed lane of run 5 (with its setup repair) was taken through the clock tree, global route and
detailed route at checkout ef025a4, with the clock tree and routing settings that were committed
next (``make route-rp_lane``). Repair after the tree and at global route read the SS and FF
libraries of the derived platform together, with the SRAM views in both. Each stage was then timed
in a session of its own at each corner, from the level's SDC sourced against the built tree. Setup
is at SS and hold at FF, with 5% OCV and 10% on the typical-only SRAM views, so figures that pass
through an SRAM are estimates.

The tree has 586 buffers, all of them RVT and LVT (the builder took LVT for most), with clock
wires estimated on M4 and M5. The SRAMs' 18 clock pins were taken off the clock net before the
tree and hung on it afterwards, each SRAM through a BUFx12f of its own on a tree net chosen to
clock it 80 ps ahead of the registers' mean latency. The SRAM read paths are the lane's longest,
and their inputs had at least 134 ps of setup slack at placement, so an early SRAM clock pays for
most of the 50 ps of hold that each of the 1,260 SRAM inputs needs.

Run 8 is the committed flow. Run 9 is the same flow with the east column of SRAMs moved from
x = 45.414 um to 45.304 um by a scratch hook ahead of the tree. That move is a floorplan change,
so it is not part of the committed files.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run
     - WNS SS
     - TNS SS
     - Hold WNS FF
     - Register latency SS (spread)
     - Register latency FF (spread)
     - Overflow
     - DRC
     - Area
     - Cells
     - Time
   * - placement
     - 5
     - +79.3 ps
     - 0
     - not run
     - ideal
     - ideal
     - n/a
     - n/a
     - 6,354 um2
     - 16,251
     - 12 s
   * - clock tree
     - 8
     - +50.1 ps
     - 0
     - +10.0 ps
     - 290.1 ps (10.8)
     - 172.4 ps (15.2)
     - n/a
     - n/a
     - 6,700 um2
     - 19,996
     - 5 s
   * - global route
     - 8
     - +56.8 ps
     - 0
     - +10.1 ps
     - 297.8 ps (14.0)
     - 177.6 ps (17.3)
     - 0
     - n/a
     - 6,758 um2
     - 20,660
     - 3 s
   * - detailed route
     - 8
     - +65.7 ps
     - 0
     - +6.0 ps
     - 279.8 ps (12.8)
     - 166.8 ps (12.4)
     - 0
     - 1,346
     - 6,758 um2
     - 20,660
     - 23 s
   * - clock tree
     - 9
     - +54.7 ps
     - 0
     - +10.0 ps
     - 290.1 ps (10.8)
     - 172.4 ps (15.2)
     - n/a
     - n/a
     - 6,697 um2
     - not recorded
     - 7 s
   * - global route
     - 9
     - +58.1 ps
     - 0
     - +10.0 ps
     - 299.3 ps (14.4)
     - 178.6 ps (17.4)
     - 0
     - n/a
     - 6,760 um2
     - not recorded
     - 4 s
   * - detailed route
     - 9
     - +68.3 ps
     - 0
     - +8.0 ps
     - 279.6 ps (13.6)
     - 166.5 ps (12.0)
     - 0
     - 0
     - 6,760 um2
     - 20,588
     - 4 s

Register latency is the mean insertion delay of the 6,459 flip-flops, midway between early and
late, and the spread is its range. The flow's ``report_clock_skew`` gives about 250 ps at SS,
because it counts the SRAM pins, which are early on purpose, and the clock gates. Cells exclude
taps and fill, and the routed timing comes from extraction. Run 8's routed figures were taken by
an extraction that passed over its 196 shorted nets; the committed report refuses such a layout, so
``make route-rp_lane`` now stops there until the route is clean. The eight threads of every step
were fixed, and two runs of run 8 gave the same figures.

Clock tree
----------

Three versions of the SRAM clock came before the committed one. Hanging the SRAM pins straight on
the nets that feed the clock gates loaded those nets with up to 100 fF and long wires, so about
650 registers came out 40 to 100 ps after the rest, and the register spread at SS was 210 ps. A
BUFx4 per SRAM kept the load off the tree but took 146 ps to drive the two 25 fF clock pins of a
register file, so the SRAMs ended up 25 to 50 ps behind the registers. With a BUFx12f, and a tap
chosen from the delay as built and never later than the aim, every SRAM is now early, with leads of
83 to 196 ps after routing against the aim of 80 ps, because the tree has few nets near the SRAM
columns at the lane's edges.

::

   SRAM clock search.level8_memory.macro/clk             early  78.1  late  90.0   (registers 279.6)
   SRAM clock counters.banks[3].memory.macro/wclk        early  91.3  late 104.6
   SRAM clock search.level7_memory.macro/clk             early 182.0  late 210.9

With its skew bound at 20 ps the tree builder reported 8.4 ps of skew, against 16.5 ps at 50 ps,
for about the same count of hold buffers. Hold repair needed 3,137 buffers after the tree (3.8%
more cell area) and 664 more at global route (0.9%). Most of them sit on the scan chains: of 3,700
hold buffers at a 15 ps margin, 2,802 drove scan-in pins, 270 data pins and 11 SRAM inputs. The
chains were stitched by placement before the tree, so neighbours in a chain often hang on different
leaves. The hold margin set the count: 15, 10 and 5 ps took 3,692, 2,953 and 2,485 buffers at the
tree. We kept 10 ps. The deepest hold misses before repair were at the tuple inputs (-50 ps at
``lane_in.input_key[7]``), whose minimum input delay of 0 counts from the reference register's
clock.

The worst setup paths at every stage are port paths into ``lane_out.skid_gate`` (``out_ready``) and
the remap table reads into ``spray.next_part``. The worst hold path at FF after routing runs from
``reb_map_data[12]`` to ``map_data[12]`` (+8.0 ps).

Routing
-------

Global routing closed without overflow in both runs. Its tightest spot (105% of what detailed
routing can fill, 0.5% of the die above 100%) lies at (41, 125) um, in the channel beside the east
SRAM column. Detailed routing of run 8 stopped after 8 rounds with 1,346 violations, every one of
them at x = 45.4 um, at the M4 pins of the four counter banks. Nine in ten are M4 spacing, short
and end-of-line faults, and the rest are on M5, V5 and M6 beside them.

The same register file in the west column (the remap tables) routed clean. The router lands a via
on each 24 nm pin and extends its M4 patch into the SRAM, where it meets the ends of the SRAM's M4
supply pins, 48 nm in from the edge. The offset of the pins against the M3 and M5 tracks decides
this, and it repeats every 0.144 um (the common pitch of M3 and M5). The moves were made by a
scratch hook ahead of the tree, with an earlier SRAM clock hook for the middle three rows:

.. list-table::
   :header-rows: 1

   * - East column x
     - DRC after detailed route
   * - 45.414 um (placed)
     - 1,346
   * - 45.400 um
     - 531
   * - 45.408 um
     - 1,282
   * - 45.448 um
     - 0
   * - 45.304 um
     - 0

Two router settings (wires off the track grid, vias kept inside the pins on M4) changed nothing,
and neither did removing the supply straps from the channel beside the pins (at 45.400 um).

Next run
--------

- Place the east SRAM column at an x of 0.088 um modulo 0.144 um (45.304 um for this outline), and
  have the layout check hold it there. This is the floorplan's change, and it routed clean here.
- Stitch or reorder the scan chains by clock leaf after the tree, to remove most of the 2,800 hold
  buffers on scan-in pins.
- Give the SRAMs a branch of their own that the tree builder balances to the wanted lead, in place
  of taps on the built tree, so that each SRAM's lead is near 80 ps.
- The route target stops only where extraction finds shorts. It does not yet count the router's
  violations itself, and it writes no routed DEF or netlist for the equivalence and sign-off checks.

Not run: the flow's final report and GDS, sign-off, the equivalence check of the routed netlist,
the typical corner and the drop analysis. The repair also used 155 HB1xp67 cells, which the
platform's list of cells not to use bars. They are RVT and LVT, so no SLVT cell is involved.

Run 10: the east column on the pin grid
---------------------------------------

The committed floorplan (c5484de) places the east SRAM column at x = 0.088 um modulo 0.144 um
(45.304 um for this outline). Placement then needed one more fix: timing-driven placement had put a
``CKINVDCx20`` on ``scan_en``, which the scan-enable tree did not take for a repeater, so placement
stopped until the tree script knew the HB and CKINV cells too. The lane then routed with no router
violation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Router violations
   * - clock tree
     - +50.2 ps
     - +22.5 ps
     - +193.0 ps
     - +9.1 ps
     - n/a
   * - global route
     - +57.4 ps
     - +24.7 ps
     - +192.0 ps
     - +10.4 ps
     - n/a
   * - detailed route
     - +69.9 ps
     - +14.9 ps
     - +199.1 ps
     - +2.1 ps
     - 0

The routed netlist is proved equal to the RTL. Hold at FF is only 2.1 ps, against the 4 to 6 ps
that flat timing of a hierarchy can lose inside a block, so the next lane run should raise the hold
margin or cut the scan-chain hold buffers by stitching after the tree. Not run: the lane's final
report, GDS, abstracts at every corner, sign-off, and the top's clock tree and routing.
