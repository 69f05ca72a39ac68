==========================
Subiaco-RP verification
==========================

The top-level testbench (``tb/``) drives all eight lanes and the AXI4-Lite port of ``subiaco_rp``
and checks every output tuple, register read and figure against its own SystemVerilog reference
of the specification and against the vectors that the Python reference model (``model/``) writes
into ``tests/cases``. It runs in Verilator through the sign-off command, twelve runs in about
10 s of simulation, and the lane is tested where it stands in the top.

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
       writes and the pause round trip
   * - ``stalls``
     - ``tout_ready`` held low for 1 to 40 cycles at every pipeline phase, distinct neighbouring keys
   * - ``counters``
     - repeating leaf patterns of period 1 to 4, an epoch marker between back-to-back tuples at
       offsets 0 to 3, exact totals and map
   * - ``markers``
     - markers under backpressure, deferred and merged epoch requests, one marker per command, the
       timer at its floor, statistics reads under traffic
   * - ``held_lane``
     - one lane held through a whole rebalance and across both markers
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
     - AXI4-Lite protocol and error responses
   * - ``mixed``
     - a random mix of the above

Besides the bench, the four-state reset check (``make reset-check``) holds every control output of
both levels known after reset from an unknown start, and the model has its own unit tests.

Known gaps
==========

- The carry from bit 31 to bit 32 of a statistics counter, its saturation at 2^48 - 1, and the
  saturation of a 32-bit leaf counter need more tuples than a bench can send. Only the model's unit
  tests cover saturation, and no property check has been written yet.
- Only one AXI4-Lite transaction is outstanding at a time. A second write while ``bvalid`` waits,
  and a read and a write meeting on one register, are not tested.
- Epoch markers under backpressure are located exactly only in the ``markers`` run, where each lane
  sends to partitions of its own.
- The sign-off mutant check catches 25 of 30 general mutants at each level, one short of its bar.
  The survivors and the tests they call for are in the runs table's run 7.
- No gate-level simulation, coverage measurement or scan shift simulation has been run yet.
