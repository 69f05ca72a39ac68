Runs 91 to 118: the top's outline recovered for release 1.2
===========================================================

Release 1.1 signed off on a 576.72 x 288.36 um top whose bands held their cells at 10 to 26%
density and whose side margins were about 40 um wide. These runs put the same RTL and the same
lane on the smallest 2:1 outline that the top's wiring allows, and signed it off from one clean
build. The derivation of the band heights is in the Subiaco-RP specification, section Top outline
of release 1.2.

How the trials ran
------------------

Runs 91 to 110 took the top from its floorplan to global route in worktrees of e9c6a54 with the
outline settings changed, on the lane's views and the top's netlist of release 1.1, which the new
outline leaves as they were. Most ran on 4 threads; run 110 repeated run 102 on the flow's 8
threads and gave the same figures to the last digit. Timing is the flow's stage report at global
route (setup at SS, hold at FF, on estimated wires). The overflow is that of ``make
check-overflow`` on each database.

.. list-table:: Top, global route (S and N are the band heights in um)
   :header-rows: 1
   :widths: 6 10 10 34 12 10 10 8

   * - Run
     - S
     - N
     - Setting
     - Die (um)
     - Setup (ps)
     - Hold (ps)
     - Overflow
   * - 91
     - 40.50
     - 36.72
     - release 1.1's grid
     - 538.92 x 269.46
     - -3.6
     - +8.8
     - 4
   * - 92
     - 36.72
     - 40.50
     - release 1.1's grid
     - 538.92 x 269.46
     - -31.7
     - +10.4
     - 11
   * - 93
     - 34.56
     - 34.56
     - release 1.1's grid
     - 522.72 x 261.36
     - -109.6
     - +1.9
     - 50
   * - 94
     - 40.50
     - 36.72
     - south band's stacks at every fourth column
     - 538.92 x 269.46
     - +8.3
     - +10.2
     - 6
   * - 95
     - 37.80
     - 36.72
     - as run 94
     - 533.52 x 266.76
     - -11.2
     - +9.9
     - not read
   * - 96
     - 40.50
     - 33.48
     - as run 94
     - 532.44 x 266.22
     - -83.8
     - +7.4
     - 1,119
   * - 97
     - 43.20
     - 36.72
     - as run 94
     - 544.32 x 272.16
     - +3.8
     - +10.4
     - 4
   * - 98
     - 42.12
     - 36.72
     - as run 94
     - 542.16 x 271.08
     - +10.5
     - +10.1
     - 23
   * - 99
     - 43.20
     - 35.64
     - as run 94
     - 542.16 x 271.08
     - +3.3
     - +7.2
     - not read
   * - 100
     - 43.20
     - 36.72
     - stacks at every eighth column in both bands
     - 544.32 x 272.16
     - +4.2
     - +10.4
     - not read (12 after the first route)
   * - 101
     - 43.20
     - 36.72
     - as run 94, 30% cell density along the south edge
     - 544.32 x 272.16
     - -13.1
     - +10.7
     - 12
   * - 102
     - 40.50
     - 40.50
     - as run 94
     - 546.48 x 273.24
     - +8.3
     - +10.9
     - 0
   * - 103
     - 43.20
     - 36.72
     - as run 94, VDD's stacks half a share from VSS's
     - 544.32 x 272.16
     - +3.3
     - +10.4
     - 11
   * - 104
     - 40.50
     - 40.50
     - as run 103
     - 546.48 x 273.24
     - +21.8
     - +10.3
     - 1
   * - 105
     - 40.50
     - 36.72
     - as run 103
     - 538.92 x 269.46
     - -1.2
     - +10.1
     - 11
   * - 106
     - 38.88
     - 40.50
     - as run 103
     - 543.24 x 271.62
     - +0.2
     - +10.1
     - 17
   * - 107
     - 40.50
     - 39.42
     - as run 103
     - 544.32 x 272.16
     - +14.3
     - +10.3
     - 1
   * - 108
     - 40.50
     - 40.50
     - no via stacks from the rails to M5 (a probe)
     - 546.48 x 273.24
     - stopped
     - stopped
     - stopped
   * - 109
     - 40.50
     - 40.50
     - no M5 straps at all (a probe, not a design)
     - 546.48 x 273.24
     - +10.9
     - +10.5
     - 4
   * - 110
     - 40.50
     - 40.50
     - run 102 on 8 threads
     - 546.48 x 273.24
     - +8.3
     - +10.9
     - 0

Run 108 stopped at the placement's grid check, as it should, since its rails reached no strap.
"Not read" marks runs whose overflow check was stopped or whose database was deleted before it was
read.

What the trials showed
----------------------

Global route put the edges over capacity in the rows next to the pins: within 17 um of the south
edge, where the 2,120 port buffers and the repeaters of the reordering wires line up, and within
18 um of the lanes' north edge. A south band under 40.5 um overflowed there (runs 92, 95, 106),
and so did a north band under 40.5 um (runs 91, 97, 98, 103, 105, 107). Run 96 shows how fast it
turns: with a north band of 33.48 um the router left 1,119 edges over capacity.

The edges over capacity lay in strap columns (x mod 5.4 um from 1.5 to 3.5 um), as in release
1.1. Runs 100, 103 and 109 tested that column: fewer stacks (run 100), stacks of the two rails
apart (run 103) and no M5 strap at all (run 109) all still left 4 to 12 edges there, and a probe
that routed run 104 again at a 60% reserve listed 13,976 edges over capacity, whose capacities
averaged the same in every column. The
columns are therefore not short of tracks, and the overflow follows the demand of the pin zones,
so more band height near the pins is what helps. The stack changes of runs 100 and 103 were not
kept.

Run 102, with both bands at 40.5 um, is the smallest outline that closed. Its neighbours left 1
to 17 edges over capacity, always by one track, so the margin is as narrow as release 1.1's. The
router's final report for it gives the tightest area at 101% of what detailed routing can fill
and no part of the die above 100%, with all edges over the reserve-adjusted capacity still having
free tracks. In the south band the busiest rows next to the pins carry 24 to 26 tracks at most
against 24 to 26, and the north pin band 24 to 25; the 25% reserve stays unused there.

Hold buffers
------------

Release 1.1 had 11,705 hold buffers at the top: 6,772 at global route and 4,933 added by the two
routed repair rounds. At the fast corner they ended at three kinds of pin:

- Scan inputs (about 5,000): a chain hop between flip-flops on branches of the tree that part
  early needs hold for the 5% derates on the unshared part alone, although the nominal skew is
  under 15 ps.
- Tuple input registers (about 3,000 at global route, and most of the routed rounds' 4,933):
  their ports have a minimum delay of 0 from the mean arrival, while many of them sit behind clock
  gates that arrive later. The routed repair then clocked 1,838 of them later still, for setup,
  whether their setup needed it or not.
- The output skid registers behind the lanes (1,438): the lane's clock is fed early by a lead set
  at the slow corner.

The routed repair now skews only the flip-flops behind ``tin_*`` and ``tout_ready*`` whose setup
slack is under 40 ps (commit 5f921d7): 8 and 32 registers in the two rounds, against 1,838, and
the rounds inserted 2,973 and 419 hold buffers against 3,543 and 1,390. With the new outline the
top ends at 9,223 hold buffers. A re-stitch of the chains in the order of the clock tree cut the
scan-input buffers at global route from 2,171 to 206 on release 1.1's outline (6,772 to 4,940 in
all), but on the new outline it left 2 edges over capacity with branches merged within 100 ps
(run 112) and 150 ps (run 113), at -7.5 and -2.2 ps of setup, so it is not in the flow. The
output skid's hold follows the lane's clock lead, which was left as released.

The placement read back
-----------------------

The placement repair's session times its own result better than a session that reads the
database back (run 102: the second round ran, 9.2 ps short when read back). The cause lies in the
router's wire estimate: its forecast depends on the database's internal net numbering, and writing
and reading the database renumbers the nets that the repair deleted and created. On the placed
database read back, renaming 1,500 nets changed nothing, while re-creating 3,000 nets with the
same names and connections changed every net's estimate by up to 11% and moved the worst slack
from +9.32 to +5.88 ps; with the plain estimate model the same test changed no net. No line of the
flow reaches that numbering, so the second setup round on the read-back database remains. It
resizes cells and creates no net, and its own report and the database read back again agree
(9.469 ps against 9.469 ps in a forced round).

The routed repair's aim
-----------------------

Run 111 built the new outline to the end with release 1.1's routed repair (aim 10 ps, every early
tuple input register skewed). The flow read +14.1 ps of setup and +12.7 ps of hold, but sign-off's
slack check alone read -7.9 ps on four endpoints, all from ``tout_ready[1]``, whose pin stands at
the east end of the south edge, into lane 1's output skid and its clock gates::

    fail setup/func/SS: -0.007892 ns (at least 0), tout_ready[1] to g_lane[1].u_io.out_skid_valid$_DFF_P_/D; 4 of 31642 endpoints miss

The routed repair had read that path at +9.9 ps, so sign-off reads it 18 ps lower. Its capture
register sits 35 ps ahead of sign-off's reference register, and the ports' budgets count from
that reference. The repair now also skews the flip-flops behind ``tout_ready*`` where setup is
short, and aims at 20 ps (commit 5f921d7). Run 114, the same build with that repair, read +3.6 ps
of setup and +12.2 ps of hold in sign-off's slack check, and 2.14% of drop (15.0 mV) in its drop
check, with 91 VDD and 78 VSS bumps over the new die.

Sign-off of release 1.2
-----------------------

Run 115 is ``make signoff`` on a clean clone of f8b99d3 with an empty build folder, on this
15-core machine with 48 GB. It took 70 minutes and ended with status 0. Both levels end in
SIGNOFF PASS, every own script passes, and ``signoff/pending`` and ``scripts/flat_timing.open``
are empty. The lane is release 1.1's, to the figure. The lock check has nothing to compare in a
clone outside the working folder; the working checkout holds the lock's files unchanged.

.. list-table:: Top, release 1.1 (run 87) against release 1.2 (run 115)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 87
     - Run 115
   * - Die
     - 576.72 x 288.36 um (166,303 um2)
     - 546.48 x 273.24 um (149,320 um2)
   * - Utilization, cells and lanes over the core
     - 59.3%
     - 66.1%
   * - Placed cells (hold buffers)
     - 70,171 (11,705)
     - 68,280 (9,223)
   * - Cell area
     - 10,557 um2
     - 10,504 um2
   * - Routed wire length, sign-off
     - 1,085,320 um
     - 1,095,300 um
   * - Setup, SS, sign-off and flat
     - +10.4 ps
     - +3.6 ps
   * - Hold, sign-off; flat at FF
     - +13.0 ps; +7.4 ps
     - +12.2 ps; +7.4 ps
   * - Drop, VDD and VSS
     - 1.80% and 1.77%, at the lanes
     - 2.17% and 2.13%, in the south band
   * - Power, TT, workload
     - 752.9 mW
     - 753.5 mW
   * - Global-route overflow
     - 0
     - 0
   * - Clock skew at the top, SS, measures
     - 50.3 ps
     - 43.7 ps

The drop moved from the lanes into the south band: its worst VDD node is a repeater at
(195.7, 35.9) um and its worst VSS node a clock buffer at (354.8, 13.5) um, where a rail meets a
stack every 21.6 um and the die has 91 VDD and 78 VSS bumps, against 98 of each before.

Run 116 is ``make release`` on run 115's build at checkout d3c2886: both release runs end in
SIGNOFF PASS, and every figure that run 115 recorded is met again (20 at the top). It took 58
minutes. Run 117 is ``make handoff`` on the same build at checkout 4388496, whose manifest names
that clean commit; the standalone constraints time each level's ports as sign-off does (largest
difference 0.0000 ps), and the top's worst port setup is +3.6 ps at SS. Run 118 ran flat timing
at TT on run 115's build, functional mode, for the clock arrivals at the port registers: ``clk``
541.5, 407.9 and 332.5 ps and ``axi_clk`` 533.4, 399.9 and 322.2 ps at SS, TT and FF.

Not checked: detailed routing of any outline other than the chosen one, and the drop of the
outlines that failed global route.
