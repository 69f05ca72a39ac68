Runs 119 to 133: release 1.3 specified, patched and tested
==========================================================

Release 1.3 changes the binary64 key map in lane cycle 1 (Subiaco-RP specification, Key
normalization). It is made as an engineering change on release 1.2, so the frozen RTL, bench and
flow stay as they are and the change is a set of patches in ``eco/``. These runs measured the
room in lane cycle 1, tried the patched RTL through synthesis, and tested the patched model, bench
and RTL on a copy. No layout was changed.

Room in lane cycle 1
--------------------

Run 119 measured the paths into the 64 normalized-key flip-flops with ``scripts/norm_key_timing.tcl``
in OpenSTA, on release 1.2's routed lane with run 115's parasitics and the sign-off's SDCs, and on
the synthesized netlists with ideal clocks, no wires, the 5% derate and the 27 ps uncertainty. Run
120 synthesized the patched lane in a worktree of aeb3ffe with the RTL patch of fe0f4d0 and the
frozen settings: 14,939 cells
and 5,647 um2, against 14,897 and 5,643 um2 for release 1.2.

.. list-table:: Into the normalized key
   :header-rows: 1
   :widths: 46 18 18 18

   * - Netlist
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - Release 1.2, synthesized
     - +418.4 ps
     - +76.5 ps
     - +28.9 ps
   * - Release 1.2, routed lane of run 115
     - +283.4 ps
     - +82.0 ps
     - +29.6 ps
   * - Release 1.3, synthesized (run 120)
     - +212.7 ps
     - +81.0 ps
     - +33.7 ps

Synthesis builds the 63-bit zero detect as a chain of AND gates, which takes the worst path from 4
to 11 cells (13 in the deepest branch of the cone). With release 1.2's loss of 135 ps from
synthesis to the routed lane, the patched lane should keep about +78 ps (est.). The cone of the 64
flip-flops holds 141 cells in release 1.2's routed lane and 218 in run 120's netlist, and 77 of
the 141 serve nothing else. The plan and its review (DR-35 to DR-42) are in the specification and
the design review.

Patched bench
-------------

Runs 121 to 126 used the first version of the bench patch (e4d3b09). Both release 1.3
configurations passed lock, design and bench (run 121), and the bench failed on release 1.2's RTL
in ``keys`` and ``mixed`` (run 122). Coverage and the default mutant draws met their bars at both
levels (runs 123 and 124), with the survivors of release 1.2. A second draw with ``--seed 1``, for
review, left the lane at 25 of 30, one below its bar, and the top at 26 of 30 with seven
survivors (run 125). Run 126 gave the frozen bench of release 1.2 the same lane draw: 23 of 30, so
the gap is older than release 1.3.

::

    run 125, rp_lane_eco, --seed 1
    FAIL  mutants      1 of 2 items passed, 303 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivor 17 (all): rtl/rp_lane.sv:308: 'in_occupied | valid2' stuck at 0, in the logic of empty
            note: survivor 20 (all): rtl/rp_lane.sv:308: remap.stage.valid stuck at 0 in 'in_occupied | valid2 | search_occupied | valid16', in the logic of empty

Each survivor was worked through. The empty flag without its front stages (lane 17 and 20) and
lane 0's output register free only while ``tout_ready`` is high (top 98) can be seen at the ports,
and the bench patch got tests for them (3b57e07): ``STATUS`` reads between the refused splitter
writes of the paused lone-tuple trial, and lone tuples held at the top's output register in
``stalls``. The others need counts that no run of the list reaches, or change nothing at the
ports. The Subiaco-RP verification note gives the reason for each. Four of them fail the saturation
run, which also gained a check of each statistics latch. The bench's check of the swap edge changed
with the first version: it picked the edge by the count of all lanes, and lanes that had waited in
skid buffers outvoted two lanes that had not (the verification note, Release 1.3).

Runs 127 to 131 are the final patch. Run 127 is the patched bench on release 1.2's RTL:

::

    failed run test=keys
      BENCH FAIL keys key type 2: lane 0 tuple 151 (in 1056, out 1076) key 8000000000000000 leaf 256 entry base 16 span 1: part expected 16, seen 15
      BENCH FAIL keys key type 2: lane 0 tuple 182 (in 1112, out 1132) key fff8000000000000 leaf 511 entry base 31 span 1: part expected 31, seen 0
    failed run test=mixed,seed=2
      BENCH FAIL mixed mixed (detail): lane 1 tuple 397 (in 996, out 1016) key 8000000000000000 leaf 256 entry base 16 span 2: part expected 16, seen 15
    eco bench on release 1.2: 2 of 12 runs fail, 10 pass, as expected

The first line is example (a), minus zero sent left of the level-0 splitter at the image of 0.0,
and the second is example (b), the default NaN sent to partition 0 instead of 31.

.. list-table:: Release 1.3 function checks
   :header-rows: 1
   :widths: 8 30 62

   * - Run
     - Configuration
     - Result
   * - 121
     - both, lock, design, bench
     - pass; 12 runs in 27.1 s (lane) and 23.9 s (top) of simulation
   * - 123
     - ``rp_lane_eco``, with coverage and mutants
     - 100% lines, 98.7% branches, 29 of 30, control 19 of 20 and one equivalent
   * - 124
     - ``subiaco_rp_eco``, with coverage and mutants
     - 99.5% lines, 99.1% branches, 28 of 30, control 19 of 20
   * - 125
     - both, ``--seed 1``
     - lane 25 of 30 (fails its bar), top 26 of 30 and two equivalent, control 17 of 20
   * - 126
     - ``rp_lane`` (release 1.2), ``--seed 1``
     - 23 of 30
   * - 128
     - ``rp_lane_eco``, final patch, with coverage and mutants
     - 100% lines, 98.7% branches, 29 of 30, control 19 of 20 and one equivalent; 77,397
       cycles in ``keys``
   * - 129
     - ``subiaco_rp_eco``, final patch, with coverage and mutants
     - 99.5% lines, 99.1% branches, 28 of 30, control 19 of 20; 12 runs in 27.6 s of simulation
   * - 130
     - ``rp_lane_eco``, final patch, ``--seed 1``
     - 27 of 30, control 18 of 20
   * - 131
     - ``subiaco_rp_eco``, final patch, ``--seed 1``
     - 26 of 30 and two equivalent, control 18 of 20

Continuous integration
----------------------

CI now applies the patches to a copy and runs the patched model's tests, the check of the patched
vectors, the lock, design and bench checks of both release 1.3 configurations, the patched bench
on release 1.2's RTL (which must fail), and the patched saturation run with its bad case. Run 132
was ``sh .ci/run`` on a clean clone of c13baca with an empty HOME: it passed in 2,079 s, with
mutant runs of 4 threads beside it.
Run 133 repeated it on a clean clone of 9d88bd8 with nothing else running: it passed in 1,829 s
(30.5 minutes), half a minute over the 30-minute aim. The last landing of release 1.2 took
1,960 s in CI.

What was not run
----------------

No layout of release 1.3 exists yet, so gate-level simulation, equivalence, timing, the deck
checks and the frozen tables of release 1.3 are still to come. The mutants of the new logic were
made by hand, since no default draw falls into it: seven of them, of which six fail the bench and
one (zero tested ahead of NaN) is equivalent. The lock check is not applicable in a clone outside
the working folder.
