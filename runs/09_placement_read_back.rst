Runs 76 to 90: the top's placement read back, and the north band's via stacks
===============================================================================

Run 73 signed both levels off, but the own placement slack check stopped it: read back, the top's
placed database timed -27.4 ps (TNS -245.3 ps) on tuple input paths, where the placement repair's
own session had read +10.6 ps. These runs found that miss's cause, mended it, and met the zero
overflow at global route again. The lane and its views are those of run 73 throughout.

How the trials ran
------------------

Runs 76 to 85 took the top from its floorplan to global route in worktrees of 2ab676d with the
lane's views and the top's netlist of a fresh build of that commit, on eight threads like the flow,
and stopped there. Run 76, with no change, gave run 73's figures exactly (68,638 cells, +6.8 ps,
no overflow) on this machine. Timing is the flow's stage report at global route (setup at SS, hold
at FF, on estimated wires). The overflow is that of ``make check-overflow`` on each database, with
the router's figure after its first route beside it.

The read-back miss
------------------

In one session we loaded the flow's detailed placement, ran the flow's placement repair, and timed
it: 0.0 ps of setup. Written and read back into a new session, the same placement timed -27.44 ps,
and every net was estimated a little heavier (the reset input's one wire 0.81 fF against 0.77 fF).
The placement is unchanged, so the estimate kept by the repair's session differs from a fresh one.
A second setup repair in the read-back session, written and read back again, timed 0.0 ps. The
flow's placement report therefore reads the placed database again and, where setup misses, repairs
the failing paths once more and hands that database to the clock tree stage (commits da4f789 and
7fd9535).

That repair moves the top's global route:

- With every cell free to change (run 77), the second round resized 4,279 cells and removed 168
  buffers, and global route left 7 tracks over capacity.
- With a few cells of the failing paths changed at a time and none moved (run 78), it resized 124
  cells, and global route left 2 tracks.
- Run 78's database routed again by the router alone, every net in up to 100 rounds, left 20; a cut
  of 15% in place of 25% on M6 and M7 (run 79) left 3; placement aimed at 85% of the tracks (run 80)
  met setup read back without a second round, and left 4.

Where the last tracks lie
-------------------------

In runs 77 to 82 most edges left over capacity lay in the north band, 6 to 20 um above the lanes'
north edge, the rest within 16 um of the die's south edge, and every one in an M5 strap column
(x mod 5.4 um between 1.5 and 2.8 um, where the VSS and VDD straps stand at 2.4 and 2.59 um). In
run 78 they were on M2 and M4, and M6 had room.
Moving the lane row 4.32 um south (run 81) left 16 tracks, again just above the north pin band,
and a second band of 55% cell density above it (run 82) moved the edges 16 um further north and
left 4. More room in the band does not help; the strap columns take the tracks.

North of the lane row, a rail now meets a via stack of its net at every fourth column rather than
every second (run 83): a rail there is fed every 21.6 um, and a column takes a quarter of the
stacks. Global route then left no overflow, and none after its first route either. Its neighbours
still left 4 tracks (run 84, with a full second round) and 1 (run 85, placement at 85%), so the
margin stays narrow; ``make check-overflow`` guards it.

Run 86 built commit 7fd9535's files to the routed top. Its floorplan differs from run 83's by three
stacks, and its placement met setup when read back without the second round. Global route left no
overflow; the flow read +24.2 ps at global route and +14.3 ps after the routed repair, hold +13.2 ps
at FF. Sign-off's slack check alone read +10.4 ps of setup and +13.0 ps of hold (run 73: +1.9 and
+12.4). Its drop check alone read 1.22% on VDD (8.55 mV, at a clock buffer in the north band) and
1.07% on VSS, against 2.25%; run 71's layout had read 1.37% alone.

.. list-table:: Top, global route
   :header-rows: 1
   :widths: 8 46 16 12 12

   * - Run
     - Setting
     - Overflow, tracks
     - Setup, ps
     - Hold, ps
   * - 76
     - run 73's setting; placement reads -27.4 ps read back
     - 0
     - +6.8
     - +10.4
   * - 77
     - second placement round, every cell free
     - 7
     - +8.7
     - +10.4
   * - 78
     - second placement round, a few cells, none moved
     - 2
     - +2.5
     - +10.1
   * - 79
     - run 78, M6 and M7 cut by 15%
     - 3
     - +11.7
     - +9.9
   * - 80
     - run 78, placement at 85%
     - 4
     - +14.9
     - +10.3
   * - 81
     - run 78, lane row 4.32 um further south
     - 16
     - +16.6
     - +10.6
   * - 82
     - run 78, second band of 55% density
     - 4
     - +13.4
     - +10.2
   * - 83
     - run 78, stacks at every fourth column north of the lanes
     - 0
     - +16.0
     - +9.7
   * - 84
     - run 83, second round with every cell free
     - 4
     - +16.9
     - +10.7
   * - 85
     - run 83, placement at 85%
     - 1
     - +1.3
     - +10.3
   * - 86
     - commit 7fd9535
     - 0
     - +24.2
     - +10.2

Sign-off from a clean clone
---------------------------

Run 87 is ``make signoff`` on a clean clone of 85ca491 with an empty build folder, with
``signoff/pending`` and ``scripts/flat_timing.open`` empty. It took 64.7 minutes and ended with
status 0. Both levels end in SIGNOFF PASS, and every own script passes, the placement slack check
included (0.0 ps read back at both levels). The lane is run 73's, to the figure.

.. list-table:: Run 87 against run 73
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (top)
     - Run 73
     - Run 87
   * - Setup, SS, sign-off
     - +1.9 ps
     - +10.4 ps
   * - Hold, sign-off
     - +12.4 ps
     - +13.0 ps
   * - Placement read back, SS
     - -27.4 ps
     - 0.0 ps
   * - Flat timing, setup at SS and hold at FF
     - +1.9 and +7.4 ps
     - +10.4 and +7.4 ps
   * - Drop, whole run (worst at the lanes)
     - 1.80% VDD, 1.76% VSS
     - 1.80% VDD, 1.77% VSS
   * - Power, TT, workload
     - 753.4 mW
     - 752.9 mW
   * - Cells at the top (hold buffers)
     - 74,367 (17,352)
     - 70,171 (11,705)
   * - Cell area at the top
     - 10,718 um2
     - 10,557 um2
   * - Clock skew at the top, SS, measures
     - 68.0 ps
     - 50.3 ps

Run 88 ran flat timing at TT on run 87's build, functional mode, for the clock arrivals at the
port registers that the specification and the integration notes state: ``clk`` 540.9, 418.9 and
348.9 ps and ``axi_clk`` 522.2, 379.3 and 296.4 ps at SS, TT and FF (run 73's build: 521.4 and
508.1 ps at SS).

Run 89 is ``make release`` on run 87's build at checkout 59bb4cd: both release runs end in
SIGNOFF PASS, and every figure that run 87 recorded in ``runs/signoff.csv`` is met again (18 at the
lane, 20 at the top). Run 90 is ``make handoff`` on the same build; the standalone constraints of
each level time its ports as sign-off does (largest difference 0.0000 ps), and the top's worst
port setup is +10.4 ps at SS.

The lane's views for the top are written one corner a session, as before: the view sessions run
without the flow's two-corner setting, and in run 87's views the first clock-to-output arc reads
222 ps at FF against 384 ps at SS, so the fast view does not carry the slow delays.


CI
--

``sh .ci/run`` on a clean clone of 59bb4cd with an empty HOME passed in 47.9 minutes, run alone on
this machine. The top's layout sign-off subset set that length: its constrained and exceptions
checks took 42.5 minutes at 3 cores. Run alone at 8 cores on the same build, the subset took
22.1 minutes. Commit 8aaf345 gives it 8 cores, and CI on a clean clone of 8aaf345, run alone,
passed in 27.1 minutes.
