Runs 12 to 29: both levels to GDS, and the first whole sign-off runs
====================================================================

Both levels were taken from their netlists to a routed, filled database, a final DEF and netlist
and a merged GDS (``make final``), with the lane's views written one corner a session for the top.
Each stage was timed in a session of its own at each corner, from the level's SDC sourced against
the built tree: setup at SS and hold at FF, both with 5% OCV and 10% on the typical-only SRAM
views. Hold buffers count every buffer that repair inserted for hold.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Change
     - Setup SS
     - Hold FF
     - Hold buffers
     - Register latency SS (spread)
   * - 12
     - e810db3
     - rp_lane
     - first full pass, scan re-stitched after the tree
     - +47.7 ps
     - +6.3 ps
     - 3,247
     - 306.5 ps (18.6)
   * - 12
     - e810db3
     - subiaco_rp
     - first full pass, repair at global route
     - -218.3 ps
     - -58.1 ps
     - 15,375
     - 567.2 ps (88.1)
   * - 13
     - 17541e5
     - rp_lane
     - largest LVT buffers in the tree, 40 ps skew bound
     - +45.8 ps
     - +7.2 ps
     - 3,235
     - 239.5 ps (view)
   * - 13
     - 17541e5
     - subiaco_rp
     - lane feeds along the north band, repair on the routed database
     - -49.7 ps
     - -32.2 ps
     - 8,248
     - 518.8 ps (96.2)
   * - 14
     - 1aeb1dc
     - subiaco_rp
     - 20 ps skew bound at the top
     - -39.4 ps
     - +12.7 ps
     - 9,217
     - 527.0 ps (82.1)
   * - 16
     - 438e5bb
     - rp_lane
     - M5 straps at 1.08 um over the SRAMs and 2.7 um over the logic
     - +65.0 ps
     - +5.1 ps
     - not recorded
     - not recorded
   * - 17
     - 438e5bb
     - subiaco_rp
     - run 14 on the lane of run 16
     - -24.7 ps
     - +5.0 ps
     - 15,389
     - 646.6 ps (53.8)
   * - 20
     - 1923d5d
     - subiaco_rp
     - lane-feed repeaters working, stronger M7 to M9 grid
     - -15.4 ps
     - +10.4 ps
     - 6,322
     - 504.1 ps (56.4)
   * - 21
     - 577288d
     - subiaco_rp
     - useful skew at tuple input registers 15 ps early
     - -2.1 ps
     - +8.0 ps
     - 7,423
     - not recorded
   * - 23
     - 8fd03f5
     - subiaco_rp
     - M7 straps 0.64 um, skew from 10 ps early, port buffers put back
     - +0.4 ps
     - +8.8 ps
     - 7,956
     - 531.4 ps (51.6)
   * - 26
     - ae27e92
     - subiaco_rp
     - slew repair, two repair rounds, M7 straps at 5.4 um
     - -2.6 ps
     - +13.3 ps
     - 10,556
     - not recorded

Runs 15, 18, 19, 22, 24, 25, 27 and 29 are whole sign-off runs, and their figures are in the runs
table.
Run 15 judged run 13's lane, run 18 the lane of run 16 (SIGNOFF PASS), run 19 the top of run 17
(stopped before its deck check finished), and run 22 the top of run 21. The fixed feed loop of
run 20 is among the lane's flow files too, so the lane was rebuilt, and run 24 judged it again
(SIGNOFF PASS). Run 25 judged the top of run 23 on that lane, run 27 the top of run 26, and run
29 the top of run 28 (SIGNOFF PASS).

Clock trees and lane feeds
--------------------------

In run 12 the top's tree put the registers at about 570 ps at SS, and ``axi_clk``, with a tenth
of the registers, at about 230 ps. Every path between the two clocks then needed hold buffers, and
the tree step alone inserted 13,011. A chain of delay buffers at the ``axi_clk`` port now brings its
registers' mean latency within 15 ps of ``clk``'s at SS. The chain is LVT like the tree's buffers,
because an RVT chain sped up twice as much as the tree at FF and left ``axi_clk`` 66 ps early there.

Each lane's clock pin must lead the top's registers by the lane's own register latency, so that the
lane's flip-flops meet the top's. The first feeds took a tree tap and one buffer, whose long wire
gave the eastern lanes a clock slew of 430 ps. Repeaters every 60 to 80 um fixed the slew, but
their way ran first along x, through the lanes, and the legalized repeaters ended far off, so the
eastern lanes came 200 to 400 ps late. The way now runs first along y into the band above the lanes.
The largest LVT buffers took the lane's own latency from 306 to 240 ps, which moved the aim for the
lane pins later, and the eastern lanes are now fed within 60 ps of it.

Repair at global route
----------------------

At global route the top's clock nets spread the registers' latency over 150 to 167 ps, against
about 50 to 90 ps once routed, and repair against those estimates took 11,600 hold buffers that
the routed clock did not need (run 12). The top now skips repair at global route and repairs once
routed, with extracted parasitics at both corners, then routes the changed nets again
(``flow/subiaco_rp/eco.tcl``). Two mistakes showed on the way. The first re-stitch of the scan chains handed the
old chain end's cell to the new last flip-flop even where that cell also drove logic, which the
equivalence check found (not equivalent, 1,404 differing outputs); it now hands over only the
output port or a buffer that drives the port alone. The top's BC sessions read the lane's SS view,
which made lane inputs look 16 ps worse in hold than with the FF view; each session now reads the
view of its own corner.

Lane drop
---------

The lane's first whole run failed the drop check at 1.69% (VDD) and 1.59% (VSS) against its 0.75%
share, with the worst points on the SRAMs of the east column. Each SRAM's M4 supply stripes span the
macro, and the core's M5 straps at 5.4 um crossed a 6 um SRAM once. An SRAM grid of its own with M5
straps at 1.08 um brought VDD within the share, and left a high-drive SRAM clock buffer at 0.80% on
VSS. With the core's M5 straps at 2.7 um both rails read 0.52% (3.7 mV) in sign-off's drop check.

Top sign-off
------------

Run 19 failed on structure (ten AXI4-Lite inputs that the interface ignores, now listed), crossings
(both resets and the lanes' scan inputs, now listed with their schemes), a clock slew of 1.15 ns at
the feeds of lanes 6 and 7, two port buffers that repair had taken out, setup (-32.1 ps on 203
endpoints, lane outputs into the statistics unit behind the slow lane clocks) and drop (4.65% on
VDD, 4.03% on VSS). The slew came from the feed loop: insert_buffer appends a number to the name it
is given, so the loop lost each new buffer, and only the last one, at the lane pin, stayed. With
the loop fixed the eastern lanes' clocks came within 90 ps of their aim. The drop sat at the lane
row, where each lane draws its sign-off power of 90 mW through the M7 straps that cross it. M8
straps at 10 um, M9 straps 4 um wide, and feed points in three columns across each strap under a
pad brought it to 1.16% in run 22.

Run 22 then failed the deck on 109 markers of M7.W.2, the 0.64 um limit on an M7 strap's width,
which the 1.0 um straps of run 20 broke. The straps are 0.64 um now. It also missed setup by 3.0 ps
on three tuple inputs, and three input ports drove a gate beside their buffer. Useful skew now
starts 10 ps ahead of the mean, and the repair stage gives a port its own buffer where it meets
logic. A first version counted delay cells as logic, added a second buffer to 306 ports after
repair, and lost 22 ps of setup; it now counts them as buffers.

Run 25 passed setup and hold at the top, and failed on a clock slew of 354 ps against 320 ps at
lane 7's status outputs, which no repair after routing had looked at, and on a drop of 2.46% (VDD)
and 2.66% (VSS), since the M7 straps had lost a third of their width. The repair stage now repairs
slew and load ahead of timing. Two trials between runs 25 and 26, with the M7 straps still at
10.8 um, showed that a single round left an output port at -14.9 ps, because its repairs were
routed on wires that it could not see, and that a second round brought setup to +2.7 ps and hold
to +13.7 ps. The stage now runs twice, and the M7 straps stand at 5.4 um.

Flat timing of run 23's top with run 24's lanes passed in both modes at both corners: setup +14.6
ps in the functional mode at SS, hold +6.2 ps at FF, the worst hold being inside a lane.

Run 27 passed the drop check at 1.88% with the M7 straps at 5.4 um, and missed setup by 10.3 ps
on nine tuple inputs into lane 7, where the flow's own report read -2.6 ps. Giving every tuple
input register that the tree clocks ahead of its mean the useful skew (run 28) closed them, and
run 29 signed the top off: setup +2.0 ps, hold +7.4 ps, drop 1.88% (VDD) and 1.72% (VSS), no deck
or router violation, 68,853 placed cells.

What is left
------------

Flat timing across both levels (``make flat-timing``) on the top of run 21 missed setup by 7.6 ps
in the functional mode at SS, on 13 tuple inputs into lane 7's top registers. The flat reference
for the port budgets is the mean over all registers, the lanes' included, 4.7 ps later than the
top's own. The other three mode and corner runs passed, with lane-internal hold at +5.3 ps against
a block margin of 4 to 6 ps that flat timing can lose. The last runs' figures and the items left
open are in the runs table and in ``signoff/pending``.
