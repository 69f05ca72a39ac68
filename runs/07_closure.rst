Runs 30 to 41: one build signed off at both levels
=====================================================

These runs took both levels from separate sign-offs of two commits to one build that passes at
both, from a clean clone, with ``make signoff``. Timing is at SS for setup and at FF for hold, as in
the runs table. The runs of commits 58830f6 to 41d17bb were made on a machine that was later
replaced, so of those only the figures noted at the time are left; their logs are gone.

Port budgets and flat timing
----------------------------

The tuple budgets are the scan engine's, so they count from the clock arrival that chip integration
balances its tree to: the arrival at the top's own port registers, not at the lanes' registers
inside. Sign-off takes as reference the top register whose clock arrival lies nearest the mean of
the top's registers, one corner at a time. Flat timing took the mean over every register of the
flat netlist, the lanes' included, and read -6.0 ps of hold at SS on two ``tin_rid`` inputs into
lane 5 (run 28). It now reads the reference pin of each clock from the effective constraints of the
top's sign-off run of the same mode and corner (commit a2047e9), so both count the same budget. On
run 28's layout that turned the hold at SS from -6.0 to +7.4 ps, and setup stayed at +2.0 ps. The
item left ``scripts/flat_timing.open``. A planted miss (hold uncertainty raised by 40 ps,
``make flat-timing-planted``) fails as it must.

The routed repair stage had the same fault in a milder form. It loaded both corners, and the
constraints picked the register nearest the mean at each corner, whereas sign-off picks it at SS
alone. In run 35 sign-off read -6.3 ps of setup on five to nine tuple inputs into lanes 0, 6 and 7
where the flow read +2.7 ps. The repair stage now takes sign-off's SS reference register and aims
5 ps above zero (commit 915f111); sign-off then read +1.8 ps (run 36).

Global routing overflow
-----------------------

Global routing left 111 tracks of overflow on 109 gcell edges at the lanes' north pins (run 28),
and the lane 1 track (run 16). The congestion map put the top's overflow in the first rows above
the lanes, where the repair buffers of the broadcast buses to the lanes' north pins lined up along
the lane edge, and where the lanes' M5 pins meet the band's horizontal wires.

.. list-table:: Global-route overflow, tracks after the last incremental route
   :header-rows: 1
   :widths: 8 56 12 24

   * - Run
     - Change
     - Top
     - Lane
   * - 28
     - before
     - 111
     - 1 (run 16)
   * - 30
     - sparse band at the lanes' north edge only
     - 115
     - not recorded
   * - 31
     - rows cleared 4.32 um north and south of each lane, sparse band of 6.48 um at 40%
       over the core's width, tuple pin rows cleared at the south edge
     - 2 to 3
     - 0, with the lane's halo at 3.24 um
   * - 32
     - halo of 6.48 um around each lane, or a placement density of 0.40
     - 12 and 16
     - not recorded
   * - 33
     - run 31 with the lane's placement density at 0.58, its halo at 2.7 um, or its M5 straps at
       5.4 um
     - 6, 3 and 2
     - not recorded
   * - 36
     - run 31's floorplan, commit 915f111
     - 2
     - 0
   * - 37
     - double spacing kept only on clock nets over 100 um
     - 2 (1 before repair)
     - 0
   * - 38
     - the top's M5 straps of the two rails 5.4 um apart instead of paired
     - 3 (7 before repair)
     - 0
   * - 39
     - the top's straps for its own cells on M3 instead of M5
     - 3 (7 before repair)
     - 0

The lane now routes with no overflow. At the top, every edge that still overflows lies in a gcell
column of the top's own power straps, where the via stacks from the M2 rails up to the straps take
M4 tracks at every rail. In run 36, all 29 overflowing edges in the congestion reports from the
tenth round on lie in such a column, against 56 of 237 at the fifth round, about what chance
gives. Each is one track over the adjusted capacity with free tracks left, and detailed routing
ends with no violation. Spreading the pairs (run 38) or moving the straps to M3 (run 39) moved the
blocked gcells to the straps' crossings but did not free them, and normal spacing on the short
clock nets (run 37) cut the demand by only 2.6%. Two tracks remain, the best figure, and the item
stays open.

Timing before the routed repair
-------------------------------

The top came out of detailed routing tens of ps short, and only two repair rounds on the routed
database reached +2.0 ps. At global route the clock nets were estimated with the platform's wire
values, 51 ohm/um against 19 on M5 where the tree runs, so the registers' latency spread over 99 ps
against 64 ps once routed, and repair at global route was switched off. Every stage now loads one
wire estimate that follows the extraction rules (``flow/parasitics.tcl``, ``flow/estimates.tcl``),
clock nets on M4 and M5, and the top repairs at global route again (commit 58830f6).

.. list-table:: Top timing by stage, SS setup and FF hold (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Before (commit ae27e92)
     - After (run 36)
     - Register latency spread at SS
   * - Clock tree
     - not recorded
     - -17.4 / +5.0
     -
   * - Global route, estimates
     - -121.9 / -50.0
     - +0.8 / +10.1
     - 99 before, 28 after
   * - Detailed route, before repair
     - -46.4 / not recorded
     - -2.7 / +7.5
     - 64 before (routed)
   * - After the routed repair (flow)
     - -2.6 / +13.3
     - +8.2 / +12.5
     -
   * - Sign-off
     - -10.3 / passes (run 27)
     - +1.8 / +12.0
     -

The routed repair stage now handles the last few ps, as the flow intends. The lane reads +57.3 ps
and +9.5 ps at global route, and +67.3 ps and +7.2 ps routed.

Signed-off build
----------------

Run 40 is ``make signoff`` on a clean clone of commit 9c07c97 with an empty build folder, under
an empty home and a plain environment. It built the platform and both levels to GDS in about 13
minutes, ran the whole sign-off run of the lane and then of the top, each with ``--record``, and
then the project's own scripts; it took 63.7 minutes in all and ended with status 0. The first two
tries stopped on faults of the new target itself: sign-off refuses ``--release`` together with
``--record`` (commit 599a0ce split them), and the verdict line carries the level's name after
``SIGNOFF PASS`` (commit 9c07c97). The build at 9c07c97 equals that of run 36 (the same pictures,
cell counts and slacks).

.. list-table:: Run 40
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rp_lane``
     - ``subiaco_rp``
   * - Verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
   * - Setup at SS, hold (sign-off)
     - +58.1 ps, +4.5 ps
     - +1.8 ps, +12.0 ps
   * - Static drop, VDD and VSS
     - 0.49%, 0.52%
     - 1.80%, 1.77%
   * - Power, TT, workload run
     - 90.0 mW
     - 752.7 mW
   * - Cells synthesized (sign-off's count), placed
     - 14,876; 19,861
     - 46,714; 70,468
   * - Global-route overflow
     - 0
     - 2 tracks
   * - Flat timing, func SS setup, FF hold
     - \-
     - +1.8 ps, +7.4 ps (inside a lane); shift mode passes
   * - Clock skew at SS (registers)
     - 24.8 ps
     - 45.1 ps (``clk``), 11.4 ps (``axi_clk``)

Run 41 committed run 40's figures as the record (commit 801fd4c) and ran ``make release`` on the
same build: the release runs of both levels compare with that record and end in SIGNOFF PASS
(48.5 minutes). ``make handoff`` then packed both levels' views with their manifest at commit
718d2cc, which adds only the pin tables and Vt mix reports regenerated from this build, and the
standalone constraints gave the project's port slacks to 0.0001 ps at SS and FF in both modes.
The verdicts are in ``runs/excerpts``.

Continuous integration
----------------------

``sh .ci/run`` on a clean clone of commit abc7540, with an empty build folder and an empty home,
passed in 42.3 minutes, against 56 minutes for commit e64b5ba. The sign-off benches of both
levels, the layout flow and the checks now run side by side. Flat timing was done about 15 minutes
in. The longest step left is sign-off's constraint audit of the top's layout, about 20 minutes
after the top is routed, so the 30 minutes that the requirements aim at are not reached. Two
earlier tries on commits 718d2cc and e0897a4 stopped after 11 minutes, because the checks named
the final DEF and netlist by paths that no rule made.
