Runs 42 to 75: no overflow at the top's global route
=====================================================

Global routing of the top ended with 2 tracks over capacity on 2 gcell edges in the signed-off
build (run 40). These runs looked for the cause, took the top to zero, and signed the new build
off. The lane and its views are those of run 40 throughout; only the top changed.

How the trials ran
------------------

Runs 42 to 69 took the top from the floorplan to global route at commit 35639d2, each with one
change, and stopped there. They read the lane's views and the top's netlist of run 40's build, and
ran on four threads; run 42, with run 40's settings, gave run 40's figures exactly. Timing is the
flow's stage report at global route (setup at SS, hold at FF, on estimated wires). The overflow is
read from the router's log after its first route and after its last incremental route, which
follows the repairs at global route. No trial was routed in detail, so none has a DRC count.

What the trials showed
----------------------

- The router ends its rounds once every edge has a free track, so the last tracks over the
  adjusted capacity stay where they are: 100 rounds in place of 30 (run 43), routing every net again
  after the repairs (runs 53 and 54: 16 and 25 tracks) and ripping up the nets through the edges
  left over capacity (runs 55 to 57) did not remove them.
- In run 40's build and in runs 44, 47 and 49, whose congestion reports were read, every edge left
  over capacity lay in a column of the top's M5 straps, where the via stack from each M2
  rail takes M4 tracks at every rail. Fewer columns (runs 46 to 49) moved the edges to the columns
  that were left.
- Placement that aims routes at 90% of the tracks (run 44), the placer's own aim for a block held
  to sign-off, left 1 track; at 85% (run 45), 2.
- Graded capacity cuts (runs 51 and 52) and a smaller cut on M4 to M7 (run 50) left 2 to 6 tracks.
  None was kept, so the router's capacity stays that of run 40.
- Scan chains restitched in finer bands of clock arrival (runs 64 to 66) lengthened the scan wires
  and left 2 to 64 tracks. They were tried because hold buffers crowd the bands: run 40's final
  netlist has 12,082 at the top, in 7,209 chains, 4,829 of which end at scan inputs. Bands of
  5 ps did not lower the number that repair added at global route (2,950 against 2,934).
- Via stacks on every other rail of each net, alternating from column to column, halve the M4
  tracks that a column takes. With placement at 90% this ended with no overflow (run 59) at the
  10.8 um strap pitch of run 40.

The neighbours of that setting (runs 60 to 63, 66) still left 1 or 2 tracks, so its margin is
narrow; ``make check-overflow`` now guards it in CI and in ``make signoff``.

Routed runs
-----------

Run 70 routed run 59's setting. Sign-off read +2.4 ps of setup and +9.3 ps of hold, but its drop
check, run alone, read 2.83% on VDD against 2.25%, at 19.8 mV in the bottom row near x = 121 um,
where the tuple input buffers stand under a strap column that had lost its stack on that rail: a
rail then met a strap of its net only every 21.6 um. Run 71 set the M5 straps at 5.4 um, so that a
rail meets a stack every 10.8 um as in run 40 while a column keeps half the stacks (run 69: 1 track
after the first route, none after the last). The drop check alone then read 9.6 mV (1.37%) at its
worst cell, and the grid, LVS and the deck passed; but setup read -3.5 ps on ``tin_key[340]`` into
``g_lane[5].u_io`` where the flow read +2.9 ps. The routed repair had aimed at 5 ps, and its second
round's hold buffers took 2 ps after the aim was met. Run 72 aims at 10 ps: the flow reads +7.8 ps
and sign-off +1.9 ps, hold +12.4 ps.

Run 73 is ``make signoff`` on a clean clone of cad588d. Both levels end in SIGNOFF PASS. Its whole
drop check, with the lanes at the 90.0 mW of their own run, reads 1.80% on VDD and 1.76% on VSS at
the lanes, as run 40 did; the top's own cells read 9.45 mV at worst, against 8.0 mV in run 40. The
own scripts stopped at the placement slack check: read back, the top's placed database times
-27.4 ps on tuple input paths, where the placement repair's own session read +10.6 ps. The estimate
prices the repaired long input wires 20 to 30% heavier once the database is read again (an input
wire of ``tin_key[426]``: 24.8 fF against 20.8 fF). In run 40 the placed database met timing when read back;
with placement at 90% it does not. The tree stage repairs them (global route reads
+6.8 ps). The miss stands in ``signoff/pending`` (commit d6594db). Run 74 ran ``make signoff-scripts`` on
run 73's build with that row: every own script passed, the placement slack check as open, and flat
timing read +1.9 ps of setup at SS and +7.4 ps of hold at FF, inside a lane (run 40: +1.8 and +7.4 ps). Run 75
ran flat timing at TT on the same build for the clock arrivals that the specification states.

.. list-table:: Top, global route and sign-off
   :header-rows: 1
   :widths: 10 40 14 12 12 12

   * - Run
     - Setting
     - Overflow, tracks
     - Setup, ps
     - Hold, ps
     - Drop, VDD
   * - 40
     - signed-off build of 9c07c97
     - 2
     - +1.8
     - +12.0
     - 1.80%
   * - 70
     - stacks on every other rail, straps at 10.8 um, placement at 90%
     - 0
     - +2.4
     - +9.3
     - 2.83% (check alone, fails)
   * - 71
     - straps at 5.4 um
     - 0
     - -3.5
     - +12.3
     - 1.37% (check alone)
   * - 72
     - routed repair aims at 10 ps (commit c515b58)
     - 0
     - +1.9
     - +12.4
     - not run
   * - 73
     - ``make signoff``, clean clone of cad588d
     - 0
     - +1.9
     - +12.4
     - 1.80%

Setup and hold are sign-off's (SS, and the worst corner for hold). Run alone, the drop check found its
worst point at the top's own cells (runs 70 and 71), and the whole run 73 at the lanes; the top's
own cells of run 73's layout read 9.61 mV alone and 9.45 mV in the whole run.

Checks added
------------

``make check-overflow`` reads each level's global-route database back into the router and fails if
it reports overflow. On run 65's database it reports 64 tracks and fails, and ``make
check-overflow-bad`` sees it fail on the lane routed again with 80% less capacity. The stack
removal itself fails if a rail would keep no stack; with the straps set 1,000 um apart it stops at
the first such rail, as it must.

CI
--

``sh .ci/run`` on a clean clone of d6594db with an empty HOME passed in 56 minutes, with the
overflow check at both levels and the placement slack check reading the listed miss as open. It
ran beside run 74 and run 75 on the same machine, so the time is not comparable with the
42.3 minutes of abc7540 measured alone. The commits after d6594db change only records and
documents.
