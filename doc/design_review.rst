===============
Design review
===============

The plan was checked before any design work by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Every fault below was shown with a failing case, and the plan
was fixed before the specification was written. DR-22 and DR-23 come from a second reading of the
fixed plan. The last column names the bench run or flow run that covers each finding, and says
where that run has not been made yet.

.. list-table:: Findings
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Leaves 7, 100 and 300 repeated at one tuple a cycle. A read at the edge of a write returns
       old data, so a tuple missed the writes of the tuples ahead and counts stayed near half or
       at 1.
     - serious
     - Forward from the three tuples ahead, the third held one cycle after its write, merged into
       the cycle-16 data register so that the increment loop keeps one 2:1 select.
     - bench run ``counters`` (totals through ``LAST_TOTAL`` and the resulting map)
   * - DR-2
     - An epoch marker between two tuples to a hot leaf. The forward compare used the leaf alone,
       so the new bank started at the old count plus 1.
     - serious
     - The forward compare matches bank, word and half, so the count select is part of it.
     - bench run ``counters``
   * - DR-3
     - Pass 1 started on the previous epoch's drained flag about four cycles after the marker.
       19 tuples per lane were missing from T, and their late writes raced pass 2's clears.
     - serious
     - Every drained flag carries the select it refers to, and the rebalancer waits for the closed
       select's flag. The count drain flag also covers the lane's output register and skid entry,
       where the statistics count a tuple.
     - bench runs ``workload`` (full traffic), ``markers`` (backpressure) and ``held_lane`` (a lane
       held across the rebalance, which failed before that, run 145)
   * - DR-4
     - Uniform map, tuple C (key 0) waiting on the remap output and tuple D (leaf 496) behind it.
       A re-read during the hold replaced C's word, and C left with partition 31 instead of 0.
     - serious
     - Every macro read on the tuple path is enabled by advance and valid, so no read happens in a
       held cycle. The macro models hold their output while not read.
     - bench run ``stalls``
   * - DR-5
     - Lane 3 held for 50 cycles during pass 2 lost 50 shadow entries and kept stale counts,
       because the rebalancer's strobes had no ready.
     - serious
     - The rebalancer's reads, clears and shadow writes and the select inputs are never held. They
       touch only the closed bank pair and the shadow table.
     - bench run ``held_lane``
   * - DR-6
     - ``EPOCH_LEN`` 2,000 and lane 5 idle for 5,000 cycles. An old offset of 9 with a new span of
       2 sent a tuple to partition 29, outside base 20 and span 2.
     - serious
     - Offsets are cleared before use by the first tuple after each table select change, in the
       final form given in DR-23.
     - bench run ``idle_lane``
   * - DR-7
     - (a) A splitter write right after reset was accepted about 256 cycles before lane
       initialization ended, which then overwrote it. (b) ``rst_n`` cut an AXI read in flight and
       left the fabric without a response.
     - serious
     - Lanes report paused and empty only after init done. Core-side accesses get SLVERR during
       reset and initialization. A separate ``axi_rst_n`` resets only the AXI4-Lite handshake
       state, and no access held at the handshake acts once it has reached it. The specification
       gives each reset alone and together, with its minimum length.
     - bench runs ``resets``, ``reset_transfer`` and ``axi`` (a write held behind its response at
       ``axi_rst_n``, which failed before that, run 145)
   * - DR-8
     - At 2.5 to 3 W/mm2 over the lane row, a 50 um bump pitch gave a top drop of about 2.0 to 2.5%,
       and 1% inside the lane was five times what a block shows.
     - serious
     - 0.75% in the lane and 2.25% at the top. Bumps of each rail on a 40 um grid under 16 um pads.
       A trial top goes through the drop check before the outline is frozen.
     - sign-off ir check at both levels, with the bumps as the top's sources: the lane passes at
       0.52% (runs 18 and 24); the top read 4.65% in run 19 with the lane's sign-off power of 90 mW,
       and with its strengthened grid 1.88% on VDD and 1.72% on VSS (run 29); run 87 reads
       0.49% (VDD) and 0.52% (VSS) in the lane and 1.80% (VDD, 12.6 mV) and 1.77% (VSS) at the top
   * - DR-9
     - One leaf with 90% of T = 32,000 at P = 1,600 gets span 30 at 960 tuples each, and
       partitions 1 and 30 carry about 1.55 shares (1,560 tuples).
     - minor
     - None to the function, because the entry (base, span) and the round-robin spray are
       required. The claim of equal load was corrected, and the specification states the bound with
       this example.
     - bench run ``heavy`` (statistics against the model's vectors)
   * - DR-10
     - A one-cycle write strobe on ``axi_clk`` was seen at two ``clk`` edges and made two epoch
       markers.
     - minor
     - ``axi_clk`` events reach ``clk`` logic as a toggle, one ``clk`` pulse each.
     - bench run ``markers``
   * - DR-11
     - Pause cleared and a splitter written at once. The write was accepted on stale status while
       the lanes ran.
     - minor
     - A splitter write needs the register file's own pause bit and the pause round trip since the
       last ``CTRL`` write.
     - bench run ``keys`` (pause round trip, and splitter writes while a lone tuple crosses each
       lane at a pause)
   * - DR-12
     - A lane held during a one-cycle marker pulse missed the marker.
     - minor
     - Markers reach the lanes as select levels sampled in every cycle, held or not.
     - bench run ``held_lane``
   * - DR-13
     - Gated flip-flops missed reset and the initialization writes.
     - minor
     - Every clock gate's enable includes the reset and the initialization writes.
     - the four-state reset check of both levels (``make reset-check``), bench run ``resets``
   * - DR-14
     - 48-bit statistics wrap after about 8.8 hours at eight tuples a cycle, and a two-word read can
       straddle a carry.
     - minor
     - Counts saturate. Reading the lower word latches the upper one.
     - bench run ``markers`` (reads under traffic, one latch per register pair), and the RTL-only
       saturation run at commit f0f2089, which preloads counts next to the carry into bit 32 and
       next to 2^48 - 1, drives them across both with tuples, reads the carry under traffic and
       reads another counter between each LO and HI (Subiaco-RP verification, Counts at their
       limits). That run is outside the sign-off list; ``make saturation-check`` runs it in
       continuous integration and in ``make signoff``, and ``make saturation-check-bad`` shows it
       failing on a copy whose statistics wrap.
   * - DR-15
     - One 16-bit entry per write strobe made pass 2 at least 512 cycles of writes.
     - minor
     - Four entries per masked word write. Epoch marker to swap within 1,024 cycles (about 600,
       est.), and a floor of 1,024 on ``EPOCH_LEN``.
     - bench run workload (rebalance figure)
   * - DR-16
     - 35,000 cells in the first lane outline came to 0.11 um2 per cell, below the smallest usable
       gate once about 6,000 scan flip-flops take 0.36 um2 each.
     - minor
     - Lane about 66 x 200 um and top about 592 x 296 um (est.), sized from the scan netlist.
     - runs 1 and 2 of the runs table; the utilization check in every CI run
   * - DR-17
     - Only M2, M4 and M6 run horizontally, and about 1,050 wires cross the middle of the die.
     - minor
     - A 56 um south band with low cell density in its middle.
     - top global and detailed route: in runs 12 to 28 global route left 90 to 111 tracks over
       capacity on about 100 gcell edges at the lanes' north pins and none in the band; in run 40
       it left 2 tracks on 2 gcell edges in the north band, none in the band's middle, and with the
       top's via stacks on every other rail it leaves none (run 73), nor with those north of the
       lanes at every fourth column (run 87). Detailed routing ends with no violation,
       and the keep-out check holds the band's middle below 20% cell density
   * - DR-18
     - The latency margin depended on the top's skid entries.
     - minor
     - Exactly one register stage at the top each way, skid entries bypassed when empty, 20 cycles.
     - bench run workload (latency figure), sign-off goals check
   * - DR-19
     - A double column of macros made some face the backs of others, since every pin of a
       ``fakeregfile`` is on its west edge (M4).
     - minor
     - Two single columns, every macro facing the logic.
     - lane placement (runs 2 to 5), the macro orientation check, and the lane's routes with no
       router violation (runs 8 to 18)
   * - DR-20
     - The throughput goal is fixed at 8,000 per 1,000 cycles although 5 to 8 lanes are accepted.
     - minor
     - None for 8 lanes. The goal is restated with the sizing decision if the count goes below 8.
     - bench run workload (throughput figure), sign-off goals check
   * - DR-21
     - The top's cells come to about 45,000 from its units, above the estimate of 30,000.
     - minor
     - None. The count is within the 60,000 limit and the reach of sign-off, and the bands and the
       power are sized from it.
     - runs 1 and 5 of the runs table (46,766 synthesized, 55,047 placed); sign-off size check
       passes in run 19
   * - DR-22
     - The swap waited for the active table to drain. Under steady traffic tuples with the active
       select are always in flight, so the swap never happened.
     - serious
     - The rebalancer waits for every lane to drain the shadow table's select before pass 2, and
       issues the swap once its last remap write has landed.
     - bench run ``workload`` (swaps under full traffic)
   * - DR-23
     - A tuple entered an idle lane just before a swap. At the spray stage its select was no
       longer the current one, so it did not clear the offsets and used those of an older table.
     - serious
     - The first tuple accepted after each table select change carries a clear bit, and the spray
       stage clears all 32 offsets before that tuple uses one.
     - bench run ``idle_lane``

Release 1.2 outline
-------------------

Release 1.2 changes the top's outline (Subiaco-RP specification, Top outline of release 1.2), so
the new floorplan section was reviewed the same way before layout, against the requirements alone,
by a reviewer who had no part in it. The reviewer recomputed the die, the bands, the margins, the
port budgets against the narrower die, the drop split, the track share of the M7 straps and the
margins' cell density, and found them consistent. The findings below were fixed in the
specification unless the fix column says otherwise.

.. list-table:: Findings on the release 1.2 outline
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-24
     - The band capacity counted M2, while the South band section left M2 to the cells. Without
       M2 a 40.5 um band has 1,107 M4 and M6 tracks after the reserve, fewer than the 1,198 wires
       at the busiest cut. The tracks per gcell row were also rounded up (25, not 26).
     - medium
     - The section states that global route puts about a third of the crossing wires on M2
       (353 of 1,099 in release 1.1), and gives 25 or 26 tracks a row. The South band section
       now gives the release 1.2 band.
     - global route of runs 87 and 102 (wires per layer at the busiest cut)
   * - DR-25
     - The 40.5 um bands rest on global route alone, with the rows next to the pins at capacity.
     - medium
     - The chosen outline goes through detailed routing and sign-off. The next lower steps are not
       routed further, since they already fail the flow's aim of no overflow at global route.
     - release 1.2 sign-off run (router violations, sign-off routing and deck checks)
   * - DR-26
     - The stated estimate of the south band (41.7 um) lies above the 40.5 um chosen, yet it was
       said to bound the trials.
     - medium
     - The heights are given as estimates around which the trials were run, and the trials
       decide.
     - runs 91 to 110 of the runs table
   * - DR-27
     - The power table kept release 1.1's bump count (about 105 per rail) and a lane power
       density from the planned 66 x 200 um lane. The new die has about 93 bumps a rail, so each
       carries about 12% more load.
     - medium
     - Bump count and density corrected. The top's drop is measured on the new die by sign-off
       with the bumps generated from its layout.
     - release 1.2 sign-off run (ir check at the top)
   * - DR-28
     - Each um of band height was said to cost 2H um2 of die. The die is 2H x H, so it costs 4H,
       about 1,090 um2.
     - medium
     - Corrected.
     - none needed
   * - DR-29
     - The M7 supply straps are argued from the lanes' M6 pins, although a stack from M8 to M6
       with landing pads on M7 would reach them. The straps take 26% of M7, and power is to be on
       M8 and M9.
     - medium
     - None in release 1.2, which keeps the signed-off grid of release 1.1. The straps carry each
       lane's current along its M6 pins between the M8 straps, the top's signals use about 7% of
       M7, and the 2.25% drop share holds with them. Stacks at the crossings alone were not tried.
     - release 1.2 sign-off run (ir check); left open in the README
   * - DR-30
     - The outline joins the locked limits at RTL freeze, and a new die moves every pin along its
       edge against the abutting scan engine.
     - medium
     - The locked goal of at most 166,500 um2 stands and the release adds a project goal of at
       most 150,000 um2. The pin order is unchanged. The hand-off's pin tables give the new
       positions, and the integration notes say that they moved.
     - sign-off goals check, pin order check, hand-off pin tables
   * - DR-31
     - Neither pin layer nor pitch was given: 2,120 pins on 546.48 um come 0.256 um apart, and the
       west edge's count was missing.
     - low
     - The outline table gives both edges (M5 at 0.256 um, 261 pins on M4 at 1.035 um).
     - pin order check
   * - DR-32
     - The north band's share next to the pins matched 18.4 um, not the 17 um stated.
     - low
     - The section gives 17.1 um for the south band and 18.4 um, the lanes' halo included, for
       the north.
     - none needed
   * - DR-33
     - The release 1.1 outline table gave a north band of 40.12 um, which with 56.16 and 192.24 um
       exceeds the 288.36 um die.
     - low
     - Corrected to 39.96 um.
     - none needed
   * - DR-34
     - Rails fed every 10.8 um in general and every 21.6 um in both bands left unclear where
       10.8 um applies.
     - low
     - The section says that 10.8 um applies in the side margins beside the lane row.
     - own layout checks (power grid)

Release 1.3 engineering change
------------------------------

Release 1.3 changes the binary64 key map (Subiaco-RP specification, Key normalization, and
Release 1.3 engineering change). Before the patches were written, the change and the whole plan
(the RTL patch, lane cycle 1's timing at SS, the cone to be copied into the routed lane, the frozen
plan of both levels, the lane's views and the top) went to a reviewer who had no part in them,
with the requirements. The reviewer simulated the patched ``rp_norm`` on 9,360 keys (every class,
every single bit alone and with the exponent all ones, random keys) and found the key map, the
examples, the unchanged register set and ports, and the cone's boundary and counts as stated.
The findings below were fixed in the specification. The layout change has not been made yet, so
several rows name runs of its sign-off that are still to come.

.. list-table:: Findings on the release 1.3 change
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-35
     - The top keeps release 1.2's database, so its final DEF and a ``[frozen]`` start of the same
       file are one file. The check stops with "frozen.start is the final layout itself", and the
       top's goals on added, removed and moved cells, which only that check measures, fail too.
     - medium
     - The start is release 1.2's routed top, and the configuration's layout stays the final
       DEF. Sign-off cannot read the router's ``final.odb`` (a newer schema, run 137), so the
       start is release 1.2's DEF read into an OpenROAD database.
     - release 1.3 sign-off of the top, frozen and goals checks (runs 137 and 139)
   * - DR-36
     - A top configuration that names release 1.2's design description runs the bench, coverage
       and mutants on ``rp_norm`` of release 1.2, and the level check does not see it, since the
       lane's run read the patched file under another path.
     - medium
     - Both release 1.3 configurations name the patched copy's design descriptions.
     - ``make eco-bench`` (both levels, in CI), ``make eco-function``
   * - DR-37
     - Sign-off's deck check draws 36 of the lane's 120 windows. The default draw covers 8 of the
       12 windows that the patch's cells and rerouted nets reach, and misses (1,2), (1,3), (1,5)
       and (1,6). About 14 seeds are needed. Fill removed and placed across the whole lane would
       touch all 120 windows.
     - medium
     - Further drc draws with other seeds until every window that the patched DEF changes has
       been checked, fill removed and placed only in the patch's rows, the windows taken from
       the difference of the DEFs.
     - seeded drc runs of the release 1.3 lane sign-off and ``make eco-windows`` (runs 136 and
       139); the change touches 29 windows, since the router reroutes neighbouring nets too
   * - DR-38
     - Run as ``--only drc --seed N`` after the lane's whole run, a further draw empties the
       lane's sign-off folder and leaves a PARTIAL report, so the top's level check fails.
     - medium
     - Each draw writes to an output folder of its own and runs before the lane's whole run.
     - release 1.3 sign-off of the top, levels check (run 139)
   * - DR-39
     - The windows were taken as 10 um squares, with the cone in six. They are 9.144 x 9.612 um,
       the cone's cells lie in 5 and its nets reach 12.
     - low
     - Corrected.
     - none needed
   * - DR-40
     - The synthesized slacks left out the 27 ps setup uncertainty that the routed figure has, so
       the loss from synthesis to the routed lane read 162 ps instead of 135 ps.
     - low
     - Restated with the uncertainty: +418 ps and +213 ps synthesized, about +78 ps expected
       after the change.
     - release 1.3 layout change, slack at SS (runs 135 and 139)
   * - DR-41
     - Hold was quoted at SS from five bits (+91 ps). Over all 64 bits it is +82.0 ps at SS and
       +29.6 ps at FF, and the new cone shortens bit 63's path at FF from +40.1 to +35.0 ps in
       synthesis.
     - low
     - The specification gives the FF figures, and the patch is judged for hold at FF on all 64
       endpoints.
     - release 1.3 layout change, hold at FF (runs 135 and 139)
   * - DR-42
     - The plan named neither the lane's Vt mix, which the new cone's 12 LVT cells change, nor the
       scan shift simulation, the four-state reset check and flat timing on release 1.3's
       netlists.
     - low
     - Listed in the plan's views and own checks.
     - ``make signoff`` of release 1.3 (run 139)
