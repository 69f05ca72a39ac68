Runs 134 to 143: release 1.3's layout change, sign-off, release and hand-off
============================================================================

Release 1.3 changes the binary64 key map in lane cycle 1 (Subiaco-RP specification, Key
normalization and Release 1.3 engineering change). Runs 119 to 133 specified and tested it as
patches. These runs made the layout change on release 1.2's routed lane and signed off both levels
of release 1.3, with release 1.2's, from one clean build (run 139).

The change
----------

Release 1.2's build was made again at 8b27d7f (``make final views-rp_lane``, 5 minutes 50 seconds
on 8 threads). Its lane and top DEFs equal those of run 115 byte for byte (sha256 99202a4a and
1256e09a), so the flow repeats exactly at its pinned thread count.

``make eco-build`` then runs these steps, each saving its output (figures of run 139):

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Step
     - What it does
   * - Synthesis
     - the patched copy with release 1.2's settings: 14,928 cells (release 1.2: 14,886)
   * - Cone
     - ``scripts/eco_cone.py``: 64 ends, 218 cells, 66 bounding registers (release 1.2's
       netlist gives 136 cells and the same 66 registers)
   * - ``eco_1_patch.odb``
     - the cone copied in (218 cells), 77 dead cells removed, 459 fill and decap cells cleared
       near the new cells, new cells legalized with the start cells locked, global route, repair
       inside the patch (3 cells added, none of the start cells changed), global route of the 351
       nets whose pins changed
   * - ``eco_2_route.odb``, ``6_1_fill.odb``
     - detailed route of the changed nets (0 violations, 0 antenna violations), 666 fill and
       decap cells placed in the patch's rows
   * - ``final.*``, views
     - the base flow's final step and GDS merge; lane views one corner a session
   * - Top
     - release 1.2's final database, DEF and netlist, unchanged; GDS merged with the new lane
   * - Start database
     - release 1.2's routed top DEF read into an OpenROAD database for the top's ``[frozen]``
       start

The whole change takes about 1.5 minutes after release 1.2's build.

Attempts
--------

Run 134 developed the change on that build. Each failed attempt, its cause and its fix:

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Attempt
     - Seen
     - Cause and fix
   * - First sweep of dead cells
     - the script stopped: a net was destroyed twice
     - a net can be queued again after it is destroyed; the sweep queues net names and looks
       each one up
   * - Cone copied, no repair
     - setup -44.5 ps at SS on global routes into ``norm.stage.data[59]``; ``key_type[1]``
       drove 64 gates through one INVx1 (357 ps at the register, 151 ps at the inverter)
     - synthesis leaves high fanout for the flow's repair; the stage now repairs design rules,
       setup (30 ps margin at SS) and hold (10 ps at FF) inside the patch: +135.3 ps and +41.6 ps
   * - Repair with the start cells held by ``dont_touch`` alone
     - 12 start cells moved by up to 0.6 um
     - the repair shifts neighbours to make room for sized cells; the start cells now stay locked
       through the repair as well as through legalization
   * - Lane views with both corners loaded
     - the view session stopped (STA-0103, several scenes)
     - the views are written in sessions of one corner, as release 1.2's, without the route
       stages' corner list
   * - Sign-off's frozen check with release 1.2's ``final.odb`` as start
     - "incompatible database schema revision 0.139 > 0.129"
     - sign-off cannot read the router's database; the lane's start is release 1.2's DEF
   * - Top's frozen start as a copy of release 1.2's DEF
     - "frozen.start is the final layout itself"
     - the check compares content; the start is release 1.2's DEF read into an OpenROAD database
       (``scripts/start_db.tcl``), and the top's frozen check then passed 25 of 25 items
   * - Patch packed tight
     - the change's global route left 3 gcell edges 3 tracks over (``make eco-check-overflow``
       failed), all in one vertical column of new nets
     - one free site kept on each side of a new cell, and fill cleared 3 um around each first
       place instead of 1.5 um: no overflow

Frozen figures
--------------

Sign-off's frozen check of run 139 against release 1.2's routed DEF (lane) and routed top:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Figure
     - Lane
     - Top
     - Goal
   * - Cells added
     - 221
     - 0
     - lane at most 400, top 0
   * - Cells removed (the 77 listed under ``except``)
     - 77
     - 0
     - lane at most 200, top 0
   * - Cells resized
     - 0
     - 0
     - none set
   * - Cells moved
     - 0
     - 0
     - 0
   * - Nets rerouted
     - 484
     - 0
     - top 0
   * - Die
     - 10,547 um2
     - 149,320 um2
     - lane release 1.2's 10,547 um2

The lane's 221 cells are the new cone's 218 and 3 repair buffers. Fill and decap are not counted.
The 484 rerouted nets are the 351 whose pins changed and the neighbours that the router moved.

Lane cycle 1
------------

Into the 64 normalized-key flip-flops, ``scripts/norm_key_timing.tcl`` on the changed lane of run
139 with sign-off's parasitics and SDCs (run 140), against release 1.2 (run 119) and the plan's
estimate:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Netlist
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - Release 1.2, routed lane of run 115
     - +283.4 ps
     - +82.0 ps
     - +29.6 ps
   * - Release 1.3, the plan's estimate
     - about +78 ps
     - not estimated
     - judged at FF
   * - Release 1.3, routed lane of run 139
     - +85.0 ps (bit 56)
     - +112.8 ps (bit 63)
     - +44.4 ps (bit 48)
   * - Release 1.3, first change without padding (run 135)
     - +150.2 ps
     - +117.1 ps
     - +45.5 ps

On the change's own global routes the worst of these paths read -80.0 ps before the repair and
+67.8 ps after it. The binding path runs from key bit 47 (``lane_in.tuple[111]``) through the six
AND gates of the zero detect, 12 cells in all. Keeping a free site
beside each new cell spreads the patch, which cost 65 ps of this slack against the first change,
and is still 7 ps over the estimate. Hold at FF is all 64 endpoints' worst.

Deck-check windows
------------------

The change touches 29 of the lane's 120 windows (850 cells and 484 nets differ between the DEFs;
the router reroutes neighbouring nets as well as the changed ones). Run 136 drew seeds 1 to 6 on
the change and read the windows of seeds 7 to 14 from their clips. With the whole run's own draw,
seeds 1 and 2 left (1,2), (1,6), (3,8) and (4,5) uncovered; of seeds 1 to 14, only seed 8 drew
(4,5) and only seed 13 drew (1,6). ``make signoff`` therefore runs seeds 1, 2, 3, 8 and 13 before
the lane's whole run. In run 139 every draw passed drc, and ``make eco-windows`` found every
touched window covered:

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Draw
     - drc
     - Touched windows covered (column, row)
   * - whole run
     - PASS
     - (1,1) (1,4) (1,5) (1,7) (2,2) (2,3) (2,4) (2,5) (2,6) (2,7) (2,8) (2,9) (3,5) (3,7) (3,10)
       (3,11) (3,13)
   * - seed 1
     - PASS, 459 s
     - (1,3) (1,4) (1,5) (2,2) (2,3) (2,4) (2,5) (2,6) (3,5) (3,6) (3,9) (3,10) (3,12) (3,13)
   * - seed 2
     - PASS, 419 s
     - (1,0) (1,1) (1,5) (1,7) (1,8) (1,9) (2,7) (2,9) (2,10) (3,5) (3,9) (3,11) (3,12)
   * - seed 3
     - PASS, 469 s
     - (1,0) (1,4) (2,2) (2,5) (2,7) (2,8) (2,10) (3,5) (3,6) (3,7) (3,8) (3,9) (3,11)
   * - seed 8
     - PASS, 408 s
     - (1,5) (1,7) (1,8) (2,2) (2,3) (2,5) (2,6) (2,7) (3,5) (3,9) (3,10) (3,11) (3,13) (4,5)
   * - seed 13
     - PASS, 460 s
     - (1,0) (1,2) (1,6) (2,2) (2,5) (2,6) (3,5) (3,7) (3,10) (3,11) (3,12)

With the whole run's draw alone, 12 touched windows stay uncovered, which ``make eco-windows-bad``
requires to fail.

Release 1.2 against release 1.3
-------------------------------

Both releases from the one build of run 139, each level by its own whole run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Lane setup at SS; hold (worst corner, FF)
     - +58.1 ps; +4.5 ps
     - +58.2 ps; +4.2 ps
   * - Top setup at SS; hold at FF (lanes by their views)
     - +3.6 ps; +12.2 ps
     - +3.6 ps; +12.2 ps
   * - Flat timing, func: setup at SS; hold at FF
     - +3.6 ps; +7.4 ps (lane-internal 95.2 ps and 7.4 ps)
     - +3.6 ps; +7.4 ps (lane-internal 85.0 ps and 7.4 ps)
   * - Lane cells (placed, without taps and fill); cell area
     - 19,861; 3,522.2 um2
     - 20,005; 3,532.8 um2
   * - Vt mix, RVT share of cell area: lane; top
     - 96.3%; 82.6%
     - 96.2%; 82.6%
   * - Power, TT, workload run: lane; top with its lanes
     - 90.0 mW; 753.5 mW
     - 90.1 mW; 754.2 mW
   * - Static drop, VDD: lane; top
     - 0.49%; 2.17% (15.2 mV)
     - 0.49%; 2.17% (15.2 mV)
   * - Global-route overflow: lane; top
     - 0; 0
     - 0 (the change's route); 0
   * - Mutants caught: lane; top
     - 29 of 30; 28 of 30
     - 29 of 30; 28 of 30
   * - Frozen check
     - none
     - lane 7 of 7 items, top 25 of 25

Own checks on release 1.3
-------------------------

``make eco-signoff-scripts`` in run 139 passed: the layout checks on both final DEFs (pins, keep-outs,
macros, layers, scan chains, channels, router violations), the change's overflow, the Vt mix
reports (``doc/vt_mix_rp_lane_1_3.txt``, ``doc/vt_mix_subiaco_rp_1_3.txt``), the window coverage
and its bad case, the scan shift through every chain of release 1.3's lane (8 chains, 1,081 cycles)
and top (72 chains, 2,158 cycles), the four-state reset check of the patched RTL at both levels,
SLVT on release 1.3's netlists and DEFs, and flat timing in both modes at SS and FF. ``make
signoff`` ran in 142 minutes on this 15-core machine with 48 GB; during release 1.3's top run the
machine's memory in use peaked at 22 GB.

CI
--

Run 141 ran ``sh .ci/run`` on a clean clone of 39bfcd6 with an empty HOME: it passed in 1,880 s
(31.3 minutes), against 1,829 s in run 133 and the aim of 30 minutes. A first start of the same
run was stopped a minute in and some of its sessions ran on for a few minutes beside this one.
The aim is not met. What sets the length:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step on the longest path
     - Minutes
     - Ends at
   * - Synthesis, the lane's layout, its views, the top's synthesis and layout to ``final.def``
     - 7.2
     - 7.2
   * - The top's layout subset: extraction and timing of both modes at three corners
     - 4.0
     - 11.2
   * - Its constraint and exception audit, one session per mode, single-threaded
     - 20.0
     - 31.3

Everything else runs beside these. Release 1.3's new steps (the change on CI's lane at 5.3
minutes, its exceptions and overflow, the equivalence proof at 5.8 minutes, the early run at 6.5
minutes) end before the top's layout does, and the benches and mutants now yield the cores to the
layout (``nice``). The audit alone takes two thirds of the run and starts only once the top is
routed and timed; run 138 ran the top's constraint and exception checks without the rest of the
subset, and the audit did not start sooner. Meeting the aim needs either a shorter audit, which is
the sign-off command's, or the top's layout sooner, and neither was found here without dropping a
check.

Release and hand-off
--------------------

Run 142 ran ``make release`` at 39bfcd6 on run 139's build: release 1.3's configurations with
``--release``, the lane and then the top, both SIGNOFF PASS, in 58 minutes. Run 143 ran
``make handoff`` on the same build beside it: release 1.3's GDS, LEF, Liberty and SPEF at each
corner, netlists, standalone constraints per mode, pin tables and Vt mix of both levels under
``build/handoff``, with a manifest that names both whole runs of release 1.3 as PASS. The
standalone constraints give sign-off's port slacks exactly at SS and FF in both modes
(``runs/excerpts/handoff_1_3.txt``).
