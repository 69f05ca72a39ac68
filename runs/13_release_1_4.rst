Runs 144 to 159: release 1.4, two mends, scan_en in shift mode and a new layout of both levels
==============================================================================================

Release 1.4 mends two faults, times ``scan_en`` in the ``shift`` mode at both levels and lays out
both levels in full from sources that hold release 1.3's binary64 key map. These runs found the
faults' tests failing on the old RTL, closed the new layout of the top and signed off both levels
from one clean build (run 155).

The mends and their tests
-------------------------

A lane held across a rebalance kept up to two counted tuples out of the closed epoch's statistics.
The drain flag that the rebalancer waits for covered a tuple only up to its counter write, while
the statistics count it when it leaves the lane's output register. The tuples in the output
register and skid entry were neither waited for nor counted, and the next epoch marker cleared
their bank before they left. The flag now also covers the output register and the skid entry, by
their count select (commit 1fa7d60). Without backpressure the counter stages are busy one cycle
longer than the output register, so ``K_SWAP`` (24), ``REBAL_CYCLES`` (572) and the rebalance time
are unchanged, and every line that the twelve runs print is the same before and after.

A write held behind a waiting response took effect without ``bvalid`` when the synchronized
``axi_rst_n`` reached the handshake at the edge after ``bvalid`` fell. The register file and the
toggles to the ``clk`` side take the core reset and acted on ``write_go``. ``write_go`` and
``read_go`` now include the handshake reset (commit 657fab2), which also keeps an abandoned read
from loading a ``STAT_*_HI`` latch.

The bench of commit 44c9922 adds the checks to ``held_lane`` and ``axi`` (Subiaco-RP verification,
New checks seen to fail). Run 145 ran it on the RTL of ce7eaa1, before the mends, at both
configurations (``runs/excerpts/release_1_4_bench_before.txt``):

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Configuration
     - Runs, RTL of ce7eaa1
     - First failure
   * - ``subiaco_rp``
     - 10 pass, ``held_lane`` and ``axi`` fail
     - ``STAT_LAST_LO[7] reads 0 once SWAP_COUNT is 1, lane 0 still held, expected 1``;
       ``bready first high at edge 3: the write's bvalid never rose, yet EPOCH_COUNT went from 0
       to 1 and SWAP_COUNT from 0 to 1``
   * - ``rp_lane``
     - 10 pass, ``held_lane`` and ``axi`` fail
     - the same two lines

On the mended RTL all twelve runs pass at both levels, in run 155 as in the development runs.

scan_en in the shift mode
-------------------------

Both SDCs held ``scan_en`` by case analysis in ``shift``, so no path from it was timed in any
sign-off mode. It is now an input with its port budget there (1.25 ns at the top, 3 ns at the
lane), and the lane's views are written from the ``shift`` mode, so they carry its setup arc as
well as its hold arc. The reset crossings of the top's configuration then cover both modes, since
``rst_n`` and ``axi_rst_n`` now reach their synchronizers in ``shift`` too. Run 146 timed it on run
144's layout: the worst ``shift`` paths from ``scan_en`` met setup by +1.40 ns (lane) and +1.80 ns
(top, into ``g_lane[6]/scan_en``) at SS and hold by +62 ps and +111 ps at FF.

First build (run 144)
---------------------

``make signoff`` on a clean clone of 54815bd, with release 1.3's patches folded into the sources
and the old RTL, passed the lane and failed the top in two checks:

::

    fail setup/func/SS: -0.000975 ns (at least 0), tout_ready[1] to clockgate$_80/ENA; 3 of 31642 endpoints miss
    fail drop/VDD: 3.379 % (at most 2.25), 23.7 mV at rebuffer10989 (120.906, 6.75)
    fail drop/VSS: 3.0427 % (at most 2.25), 21.3 mV at rebuffer2808 (287.28, 7.02)

The routed repair had read +21.5 ps on the same path with an aim of 20 ps. Sign-off extracts the
wires again and picks its own port reference register, and earlier releases already read such
port paths up to 18 ps below the repair. Here the paths from ``tout_ready`` into the output skids'
clock gates, which are clocked 140 ps ahead of the registers' mean, read 22.5 ps lower. The repair
now aims at 30 ps (commit fb98cc1).

The drop stood on the rails of the first rows along the tuple pins alone: 3.38% on the edge VDD
rail, 1.35% on the next and about 0.2% from the fifth row up, between x = 90 and 300 um. The ports'
buffers and the repeaters of their wires drew 1.9 mW from the edge rail between x = 60 and 320 um,
1.0 mW from the next and 0.2 mW or less from each rail from the fifth row up, and each of these
rails met a via stack every 21.6 um. The
overflow check, run after the failed sign-off, found 4 gcell edges over in the lane and 2 at the
top.

Closing the top (runs 147 to 154)
---------------------------------

Each run built both levels from a clean clone and ran the overflow check on both. Runs 147, 148,
149 and 154 also ran sign-off's slack or drop checks on the top alone. The lane of runs 147 to 154
is the mended one and has no overflow. Setup is the flow's at the routed stage and sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 8 36 14 14 14 14

   * - Run
     - Change against run 144
     - Setup, flow / sign-off (ps)
     - Hold at FF, sign-off (ps)
     - Drop, worst rail
     - Top overflow (edges)
   * - 147
     - mended RTL (657fab2), repair aim 30 ps
     - +25.3 / +4.1
     - +12.0
     - 2.32% VDD, edge rail at x = 99 um
     - 3
   * - 148
     - and the rails of the first 4 rows keep a stack at every other column
     - +22.0 / +15.0
     - +12.7
     - 2.01%, a clock buffer at 21.9 um
     - 20
   * - 149
     - the same for the first 2 rows
     - +24.4 / not run
     - not run
     - 2.81% VSS on the rail at 7.02 um, which that leaves at 21.6 um
     - 8
   * - 150
     - the first 4 rows at every third column
     - +24.2 / not run
     - not run
     - not run
     - 22
   * - 151
     - no stack in the first 4 rows, M3 ties under every strap to the 4 rails of the net above
     - +24.2 / not run
     - not run
     - not run
     - 32 (62 at the first route)
   * - 152
     - run 149 with a 30% density limit over 65 um on either side of the band's sparse middle
     - -29.4 / not run
     - not run
     - not run
     - 55
   * - 153
     - that density limit alone
     - -50.3 / not run
     - not run
     - not run
     - 18
   * - 154
     - the rails of the first 3 rows keep a stack at every other column
     - +23.8 / +23.1
     - +12.6
     - 1.86%
     - 2

Every edge left over lay in the south band within 25 um of the pins, most of them next to the
band's sparse middle (x = 205 to 342 um), where the cells that it turns away pile up to six times
the density of the band's ends. Spreading those cells (runs 152 and 153) lengthened the tuple
wires and cost up to 50 ps of setup. The ties of run 151 freed the M4 tracks of the stacks next to
the pins, but the first route then left more edges over, not fewer. Run 154's setting went into
the build (commit 8b83a0d). Its 2 edges, at x = 342 and 347 um, are one track over the router's
capacity less its 25% reserve, with free tracks left, and detailed routing ends with 0 violations.
They stand in ``signoff/pending`` under ``check-overflow-subiaco_rp``, which the overflow check
reads (commit 23c0480).

Sign-off (run 155)
------------------

``make signoff`` on a clean clone of 0a3e16f with an empty build took 68 minutes, 41 of them in
the top's whole run. The top's layout equals run 154's byte for byte (final DEF sha256
b400b203), so the flow repeats exactly at its pinned thread count. Excerpts:
``runs/excerpts/rp_lane_signoff.txt``, ``subiaco_rp_signoff.txt`` and ``own_scripts.txt``.

::

    SIGNOFF PASS rp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS subiaco_rp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    subiaco_rp: global route overflow, listed in signoff/pending:
    flat timing func SS: PASS, setup 23.1 ps (lane-internal 59.3, boundary 36.0, top-internal 23.1)
    flat timing func FF: PASS, hold 7.3 ps (lane-internal 7.3, boundary 16.1, top-internal 12.6)

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.3 (run 139)
     - Run 144
     - Run 155
   * - Lane setup at SS; hold at FF
     - +58.2; +4.2 ps
     - +48.8; +7.7 ps
     - +43.8; +7.3 ps
   * - Top setup at SS; hold at FF
     - +3.6; +12.2 ps
     - -1.0; +12.1 ps
     - +23.1; +12.6 ps
   * - Top ``shift`` setup at SS, ``scan_en`` timed
     - not timed
     - not run
     - +1.69 ns
   * - Top static drop, VDD; VSS
     - 2.17%; 2.13%
     - 3.38%; 3.04%
     - 1.73%; 2.00%
   * - Placed cells, lane; top (hold buffers at the top)
     - 20,005; 68,280 (9,223)
     - 20,685; 68,845
     - 19,748; 70,308 (10,659)
   * - Power, TT, workload run
     - 754.2 mW
     - 754.3 mW
     - 754.2 mW
   * - Global-route overflow, lane; top (gcell edges)
     - 0; 0
     - 4; 2
     - 0; 2 (listed)
   * - Mutants caught, lane; top
     - 29; 28 of 30
     - 29; 28 of 30
     - 29; 28 of 30

Every own script of ``make signoff`` passed, each bad-input case failing as it must: the reset
check, the saturation run, scan shift through all 8 lane chains and 72 top chains, the layout,
pin, channel, keep-out, macro, layer, scan and slack checks, router violations, the overflow check
with the top's listed row, the bump feed points, SLVT, flat timing in both modes at SS and FF
with its planted miss, and the Vt mix (lane RVT 96.6%, top RVT 84.2% of cell area). The lane's
hold of +7.3 ps is also flat timing's worst, inside a lane.

Release, hand-off and CI (runs 156 to 159)
------------------------------------------

``make release`` on run 155's build (run 156, 56 minutes) passed both levels' release runs, with
every figure within 2% of the record (``runs/excerpts/rp_lane_release.txt`` and
``subiaco_rp_release.txt``):

::

    SIGNOFF PASS rp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS subiaco_rp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` on the same build at f5b822c, which only adds these records to 0a3e16f (run 157,
12 minutes), ended with exit 0. The pin tables of both levels equal the committed ones, so pins
and pin order are release 1.2's; the manifest names both whole runs as PASS with every input as
the checkout holds it; and the standalone constraints give sign-off's port slacks exactly in both
modes at SS and FF (``runs/excerpts/handoff.txt``).

CI on a clean clone with an empty HOME passed in 38.7 minutes while ``make signoff`` ran beside it
(run 158), and in 26.6 minutes alone on a clean clone of 3cd6110 (run 159), within the aim of 30.
Release 1.3's steps, which ran beside the top's layout, are gone from it.

What was not done
-----------------

- The top's overflow of 2 gcell edges stays, listed. A taller south band would add tracks where
  the edges lie, but the outline was kept, because it sets every pin position of the scan engine's
  side and the project's area goal.
- The drop runs 150 to 153 were judged on overflow and timing alone; their drop was not read.
- Release 1.3's change scripts were not run at this commit. They run at 45906a2.
