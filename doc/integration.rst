===============================
Subiaco-RP integration notes
===============================

.. sectnum::

Subiaco-RP is a hard block of 576.72 x 288.36 um on ASAP7 without SLVT cells, routed on M1
to M7 with its power grid on M8 and M9. Its tuple ports face the scan engine on the south edge, and
its clocks, resets, scan and AXI4-Lite ports are on the west edge. Inside it stand ``N_LANES``
hardened lanes (planned 8). This note gives what the chip must provide and what it gets back. The
ports and registers are specified in the Subiaco-RP interface.

Power feed
==========

The block takes its supply from the chip's bumps through its own M9 straps. The bumps of each rail
must lie on a 40 um grid over the whole block, with the VDD and VSS grids offset by 20 um in both
axes, and each bump must feed the M9 straps under a 16 um pad. These pads are the block's sources
in its static drop check.

The block draws about 256 to 288 mW in the lanes and a smaller part in the top (est.), which is
2.4 to 2.7 W/mm2 over the lane row. Each bump then carries about 4.2 mW, 6 mA per VDD bump, and the
block sits under about 105 bumps per rail (est.). The 3% static drop per rail is shared as 0.75%
inside a lane and 2.25% from the bumps to the lane pins. At a 50 um pitch the top's part comes to
about 2.0 to 2.5%, which leaves too little for the chip above it, so we need the 40 um grid. The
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
     - the lanes initialize for up to 300 cycles, then ``tin_ready`` rises and core-side registers
       answer OKAY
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

That is 265N pins, 2,120 for eight lanes, about 0.27 um apart on a 576.72 um edge. The exact
positions are in the block's LEF, and a project script checks the order on every layout. The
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
   * - ``scan_en``
     - none
     - static in each mode
     -
     -
     - must settle one shift period before the next edge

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
     - the top's own ``clk`` flip-flops, about 1,880 per chain
   * - ``scan_in[8N+7]``, ``scan_out[8N+7]``
     - 1
     - the top's ``axi_clk`` flip-flops, about 1,300

Chains are stitched by placement order and never cross a lane boundary. Every flip-flop of a chain
is a scan flip-flop with an inverting output, so the data at ``scan_out`` is the data shifted in,
inverted once for every flip-flop on the chain. The chain lengths are those of the placement at
the commit given in the project's README, and the exact order is in the hand-off netlist. In
functional mode the scan ports are not strobed, so they carry only a hold check there; shift mode
times them at a quarter of the 5 ns period.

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
