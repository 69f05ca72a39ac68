==========================
Subiaco-RP verification
==========================

The top-level testbench (``tb/``) drives all eight lanes and the AXI4-Lite port of ``subiaco_rp``
and checks every output tuple, register read and figure against its own SystemVerilog reference
of the specification and against the vectors that the Python reference model (``model/``) writes
into ``tests/cases``. It runs in Verilator through the sign-off command, twelve runs in about
17 s of simulation, and the lane is tested where it stands in the top.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``workload``
     - every ``tin_valid`` and ``tout_ready`` high, one epoch by command and two by the timer, every
       swap during traffic; prints the throughput and latency figures
   * - ``keys``
     - the four key types from the model's vectors, 511 programmed splitters, refused splitter
       writes and the pause round trip; every splitter value and its neighbours in each byte under
       the programmed, the uniform and a complement tree, with a built map that splits level 5
   * - ``stalls``
     - ``tout_ready`` held low for 1 to 40 cycles at every pipeline phase, distinct neighbouring keys
   * - ``counters``
     - repeating leaf patterns of period 1 to 4, an epoch marker between back-to-back tuples at
       offsets 0 to 3, exact totals and map
   * - ``markers``
     - markers under backpressure, deferred and merged epoch requests, one marker per command, the
       timer at its floor, statistics reads under traffic; marker edges 2 to 8 cycles after a lone
       tuple, a timer expiry while the rebalancer is busy, and an epoch with no tuples
   * - ``held_lane``
     - one lane held through a whole rebalance and across both markers, and markers behind four
       held tuples in lanes 7 and 0
   * - ``idle_lane``
     - a lane idle across two and three swaps, single tuples around a swap
   * - ``heavy``
     - the heavy-leaf case of the design review against the model's map and statistics
   * - ``resets``
     - each reset alone and both together in traffic, at their minimum lengths, with an access in
       the first cycle after each
   * - ``reset_transfer``
     - resets at 14 offsets of an AXI-to-core write
   * - ``axi``
     - AXI4-Lite protocol and error responses, from an ``axi_rst_n`` of minimum length at power-up
   * - ``mixed``
     - a random mix of the above

Besides the bench, the four-state reset check (``make reset-check``) holds every control output of
both levels known after reset from an unknown start, and the model has its own unit tests. The scan
shift check (``make scan-shift``) shifts a pattern through every chain of each level's final
netlist, 8 in the lane and 72 at the top with the lane netlists in place.

Coverage and mutants, as the sign-off command measures them on the twelve runs:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants caught (bar 26 of 30)
   * - ``subiaco_rp``
     - 99.5%
     - 99.1%
     - 28 of 30
   * - ``rp_lane``
     - 100%
     - 98.7%
     - 29 of 30

The lines and branches left are the saturation of a leaf counter and of a statistics count, and the
16-bit bound on the rebalancer's cycle count, which its fixed 572-cycle passes never reach. Three
mutants survive. One changes the reset value of a spray offset that the first tuple after every
table-select change clears. One makes each splitter write pulse twice, two cycles apart, with the
same data. One lets a stale table tag read as busy for two cycles after a swap, which can only delay
a rebalance by one cycle when no lane has traffic. None of them changes a port's specified
behaviour, so no test can catch them.

Known gaps
==========

- The carry from bit 31 to bit 32 of a statistics counter, its saturation at 2^48 - 1, and the
  saturation of a 32-bit leaf counter need more tuples than a bench can send. Only the model's unit
  tests cover saturation, and no property check has been written yet.
- Only one AXI4-Lite transaction is outstanding at a time. A second write while ``bvalid`` waits,
  and a read and a write meeting on one register, are not tested.
- Epoch markers under backpressure are located exactly only in the ``markers`` run, where each lane
  sends to partitions of its own.
- Splitter boundaries at levels 6 to 8 are not seen in the partition, which would take a built map
  for each of those levels and two to eight more rebalances.
- The scan shift check is a zero-delay simulation, so it shows connectivity, enables and clocks but
  not shift timing, which static timing covers in the ``shift`` mode.
