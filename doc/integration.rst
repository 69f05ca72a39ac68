===============================
Subiaco-RP integration notes
===============================

.. sectnum::

Subiaco-RP is a hard block of 546.48 x 273.24 um on ASAP7 without SLVT cells, routed on M1
to M7 with its power grid on M8 and M9. Its tuple ports face the scan engine on the south edge, and
its clocks, resets, scan and AXI4-Lite ports are on the west edge. Inside it stand ``N_LANES``
hardened lanes (planned 8). This note gives what the chip must provide and what it gets back. The
ports and registers are specified in the Subiaco-RP interface.

Release 1.4
===========

Release 1.4 mends the statistics of a lane held across a rebalance and a write held behind its
response when ``axi_rst_n`` is asserted, and times ``scan_en`` in the ``shift`` mode (Subiaco-RP
specification, Statistics and Scan). Both levels are synthesized and laid out anew from sources
that hold release 1.3's key map. For chip integration:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Release 1.4 against release 1.3
   * - Outline, ports, pin order and pin positions
     - unchanged: 546.48 x 273.24 um, the pin table of release 1.2
   * - Registers, ``ID`` (0x52500008), latency, port budgets and loads
     - unchanged; ``ID`` does not tell the releases apart
   * - ``scan_en``
     - timed in ``shift`` with a budget of 1.25 ns at the block's port (section Scan); the
       block's and the lanes' Liberty views carry its setup and hold arcs
   * - Layout, netlists, views (LEF, Liberty and SPEF at SS, TT and FF) and GDS of both levels
     - new; power, drop and clock arrivals as given below
   * - Power grid
     - the rails of the first three rows along the south edge meet a via stack every 10.8 um

Power feed
==========

The block takes its supply from the chip's bumps through its own M9 straps. The bumps of each rail
must lie on a 40 um grid over the whole block, with the VDD and VSS grids offset by 20 um in both
axes, and each bump must feed the M9 straps under a 16 um pad. These pads are the block's sources
in its static drop check.

.. list-table:: Power and drop, measured (run 155, commit 0a3e16f)
   :header-rows: 1
   :widths: 46 54

   * - Item
     - Figure
   * - Power of one lane, TT, workload run activity, 2 mW per SRAM on top of its Liberty power
     - 90.1 mW
   * - Power of the block, lanes included
     - 754.2 mW, about 1,077 mA per rail at 0.7 V
   * - Bumps over the block
     - 91 VDD and 78 VSS on the 40 um grids
   * - Current per bump (block power over the bumps of a rail)
     - about 11.8 mA (VDD), 13.8 mA (VSS)
   * - Static drop inside a lane (its own run, fed at its M6 pins)
     - 0.53% on VDD, 0.52% on VSS (3.7 mV), against 0.75%
   * - Static drop from the bumps to the top's cells and the lanes' pins
     - 1.73% on VDD (12.1 mV), 2.00% on VSS (14.0 mV), against 2.25%

The drop check adds the 2 mW per SRAM of the specification to each SRAM's own Liberty power, so
each SRAM loads the grid with about 7 mW, and the figures above are conservative. The 3% static
drop per rail is shared as 0.75% inside a lane and 2.25% from the bumps to the lane pins. The
chip's own drop up to the bumps is outside these shares.

Clocks
======

``clk`` runs at 1.11 GHz (900.9 ps). ``axi_clk`` runs at 555 MHz and must be ``clk`` divided by 2
in the chip's clock unit, so that every rising edge of ``axi_clk`` at its port is aligned with a
rising edge of ``clk`` at its port. The block times every path between the two clocks as a
single-cycle ``clk`` path and has no synchronizer between them. Its constraints take the two ports
as having the same phase, so any offset between their rising edges at the ports, together with the
jitter, must stay within the uncertainty that the constraints hold back: 27 ps for setup and 8 ps
for hold. The fabric's AXI4-Lite signals must be timed against ``axi_clk`` at the block boundary.

In scan shift the tester pulses ``clk`` and ``axi_clk`` together at 200 MHz.

The port budgets count from the clock arrival at the block's own port registers, so the chip's
tree must be balanced to that arrival: it is the insertion delay that the block asks of the chip.
Sign-off and flat timing both take, for each clock and corner, the top register whose arrival lies
nearest the mean of the top's registers, lane registers left out.

.. list-table:: Clock arrival at the top's registers, from the clock port (run 155, commit 0a3e16f)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - SS (0.63 V, 100 C)
     - TT
     - FF
   * - ``clk``
     - 517.5 ps
     - 398.0 ps
     - 330.0 ps
   * - ``axi_clk``
     - 509.4 ps
     - 370.6 ps
     - 290.1 ps

The figures are sign-off's mean clock arrival at the top's own registers, the average of early
and late, from the clock ports with ideal input edges. Inside the block the ``axi_clk`` registers
see their clock about 32 ps before the ``clk`` registers at FF on average (290.4 against 322.2 ps,
the clock tree measures of run 155), which the block's own timing covers; at the ports the two
clocks must still be in phase, as above.


Resets
======

``rst_n`` resets the core, the lanes and the configuration registers, and ``axi_rst_n`` (ARESETn)
resets only the AXI4-Lite handshake state. Both are active low, can be asserted asynchronously and
released at any time, and are synchronized inside the block. Both clocks must run while a reset is
asserted, because the block resets synchronously behind its synchronizers.

.. list-table:: Reset lengths
   :header-rows: 1
   :widths: 18 30 52

   * - Reset
     - Minimum length
     - After release
   * - ``rst_n``
     - 16 ``clk`` cycles
     - ``tin_ready`` rises, and core-side registers answer OKAY, at most 300 ``clk`` cycles after
       ``rst_n`` is released
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles
     - the AXI4-Lite ready outputs rise within a few cycles
   * - both
     - as each alone
     - either order of release

Software polls ``STATUS`` after a reset until it gets OKAY. ``ID`` answers at any time outside
``axi_rst_n``.

Pin order on the south edge
===========================

The tuple pins are in the scan engine's order: byte k of every lane together, in lane order. From
west to east, with N = ``N_LANES`` and positions counted from 0:

.. list-table:: South edge, west to east
   :header-rows: 1
   :widths: 24 30 46

   * - Group
     - Positions
     - Pin at position
   * - Tuple-in bytes, k = 0 to 15
     - 0 to 128N - 1
     - 8Nk + 8j + b is byte k, bit b of lane j: ``tin_key[64j+8k+b]`` for k < 8,
       ``tin_rid[64j+8(k-8)+b]`` for k >= 8
   * - ``tin_valid``
     - 128N to 129N - 1
     - 128N + j is ``tin_valid[j]``
   * - ``tin_ready``
     - 129N to 130N - 1
     - 129N + j is ``tin_ready[j]``
   * - Tuple-out bytes, k = 0 to 15
     - 130N to 258N - 1
     - 130N + 8Nk + 8j + b, with ``tout_key`` and ``tout_rid`` as for tuple-in
   * - ``tout_part``
     - 258N to 263N - 1
     - 258N + 5j + b is ``tout_part[5j+b]``
   * - ``tout_valid``
     - 263N to 264N - 1
     - 263N + j is ``tout_valid[j]``
   * - ``tout_ready``
     - 264N to 265N - 1
     - 264N + j is ``tout_ready[j]``

That is 265N pins, 2,120 for eight lanes, about 0.256 um apart on a 546.48 um edge. The exact
positions are in the block's LEF and its pin table, and a project script checks the order on every
layout. Release 1.2 keeps the order of release 1.1, but its narrower die moves every pin along the
edge, so the scan engine must take the positions from the release 1.2 pin table. The
west-edge pins have no required order.

Port budgets and loads
======================

Port delays count from the mean clock arrival at the registers. Minimum delays are 0 ps. Every
input is taken as driven by ``BUFx2_ASAP7_75t_R``.

.. list-table:: Port budgets in ``func``
   :header-rows: 1
   :widths: 26 14 14 14 12 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
     - Source
   * - ``tin_*``, ``tout_*``
     - ``clk``
     - 405 ps
     - 360 ps
     - 3 fF
     - abutting scan engine
   * - ``s_axil_*``
     - ``axi_clk``
     - 990 ps
     - 990 ps
     - 6 fF
     - distant fabric
   * - ``scan_in``, ``scan_out`` (in ``shift``)
     - ``clk``, and ``axi_clk`` for bit 8N + 7
     - 1.25 ns
     - 1.25 ns
     - 3 fF
     - chip scan routing
   * - ``rst_n``, ``axi_rst_n``
     - none
     - asynchronous
     -
     -
     - synchronized inside
   * - ``scan_en`` (in ``shift``)
     - ``clk``
     - 1.25 ns
     -
     -
     - chip scan routing, low in ``func``

Scan
====

Every flip-flop is on a scan chain. ``scan_en`` high selects shift and must be low in functional
operation. There are 8N + 8 chains, 72 for eight lanes.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 26 24 50

   * - Ports
     - Chains
     - Content
   * - ``scan_in[8j+7:8j]``, ``scan_out[8j+7:8j]``
     - 8 per lane
     - the flip-flops of lane j, 807 or 808 per chain
   * - ``scan_in[8N+6:8N]``, ``scan_out[8N+6:8N]``
     - 7
     - the top's own ``clk`` flip-flops, 1,884 or 1,885 per chain
   * - ``scan_in[8N+7]``, ``scan_out[8N+7]``
     - 1
     - the top's ``axi_clk`` flip-flops, 1,302

With the longest chain at 1,885 flip-flops, a full load or unload takes 1,885 shift
cycles, 9.4 us at 200 MHz. The lengths are those of the signed-off build (run 155 of the runs
table), as the project's scan check and scan shift simulation read them.

Chains are stitched by placement order and never cross a lane boundary. Every flip-flop of a chain
is a scan flip-flop with an inverting output, so the data at ``scan_out`` is the data shifted in,
inverted once for every flip-flop on the chain. The chain lengths are those of the placement at
the commit given in the project's README, and the exact order is in the hand-off netlist. In
functional mode the scan ports are not strobed, so they carry only a hold check there; shift mode
times them at a quarter of the 5 ns period.

In shift mode ``scan_en`` is timed like ``scan_in``. It may change only at a ``clk`` edge and must
have settled at its port 1.25 ns after that edge. The next ``clk`` edge, whether it shifts or
captures, must come at least one shift period (5 ns) after that edge, because the block times its
own enable tree to every scan flip-flop and clock gate within that period.

Keep-outs and layers
====================

The block uses every metal from M1 to M9: signals on M2 to M7, the supply grid on M1, M2 and M5 to
M9, with the bump pads' M9 straps over the whole block. No layer above the block is free for the
chip's routing, and the chip must not place cells or route over it. The tuple pins fill the south
edge at a pitch of about 0.256 um on M5 (the block's pin table), so the scan engine should
abut that edge with its own pins in the same order, and no other wire should cross the south edge.
The west edge carries the clocks, resets, scan and AXI4-Lite pins; the north and east edges have
no pins.

What is open
============

- The top's placement, read back, times -27.4 ps on tuple input paths; the tree stage repairs
  them, and the routed block signs off at +1.9 ps. The item stands in the project's open list.
- The SRAMs are the kit's abstract models: they have LEF, Liberty (typical only, with a 10% derate
  at the other corners) and a behavioural model, but no layout, so the GDS holds no SRAM content,
  and their power is what Liberty gives plus 2 mW each.
- Hold inside a lane is +4.5 ps at sign-off and +7.4 ps in flat timing with the block in place.
- Five mutants survive the sign-off bench (Subiaco-RP verification, Surviving mutants).


Hand-off views
==============

Every view comes from one build that has passed sign-off at both levels, and the Makefile builds
them from a clean checkout.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - the block with its lanes merged, and the lane alone
   * - LEF
     - abstracts of the block and of the lane
   * - Liberty
     - timing views of the block and of the lane, one file per corner (SS at 0.63 V and 100 C, FF,
       TT)
   * - Netlist
     - final Verilog netlists of the top and of the lane, with scan stitched
   * - SPEF
     - extracted parasitics of the top and of the lane, maximum RC for SS and minimum RC for FF
   * - SDC
     - constraints by level and mode (``func``, ``shift``)
   * - Pin order
     - the south-edge order above, as checked on the layout
   * - Vt mix report
     - the RVT and LVT split of each level
