Run 6: first mutant run
=======================

The sign-off command's mutant check ran on the top at aed2f05 while the testbench had only its
workload run. It caught 17 of 30 mutants over all modules (the bar is 85%), and passed the control
draw. The survivors were in the skid buffers of ``rp_tuple_io`` and ``rp_lane_out``, the splitter
write decode, the SRAM enables of the search levels, the spray's reset values, the drained flags
and the statistics' upper-word latch, all places that the workload run does not exercise. The run
took 7.5 minutes.

The testbench's other runs (backpressure, splitters, markers, resets and AXI4-Lite) were written
to reach these places; the landing figures are in the project's README.

Run 7: mutants with the twelve bench runs
=========================================

With all twelve runs of the testbench (commit d632c55), both levels catch 25 of 30 mutants of the
general draw (83%, bar 85%) and pass the control draw. The runs took 6 minutes at the top and
3 minutes for the lane.

.. list-table::
   :header-rows: 1

   * - Level
     - Survivor
     - What the bench misses
   * - ``subiaco_rp``
     - ``rp_spray.sv:50``, bit 0 of the clear value ``next_part[e] <= e`` in lane 3
     - a heavy leaf whose base is odd, in lane 3, right after a swap
   * - ``subiaco_rp``
     - ``rp_remap.sv:85``, ``count_busy[1]`` stuck at 0 in lane 7
     - a swap that would land while lane 7 still holds tuples of the shadow table
   * - ``subiaco_rp``
     - ``rp_sram_ram32x46.sv:12``, level-5 upper write data bit 5 in lane 7
     - programmed level-5 splitters checked in lane 7
   * - ``subiaco_rp``
     - ``rp_regs.sv:295``, ``split_toggle`` stuck at 1, so only the first splitter write reaches
       the lanes
     - not understood yet: copies of ``rp_regs.sv`` with the toggle's next value tied to 1 and to 0,
       built by hand, both fail the ``keys`` run at its programmed splitters (checkout 588d702),
       so the sign-off check's mutant must differ from both
   * - ``subiaco_rp``
     - ``rp_search.sv:71``, a byte-equal term stuck at 1 in lane 0, level 6
     - keys that equal a level-6 splitter in their upper bytes, in lane 0
   * - ``rp_lane``
     - ``rp_search.sv:284`` and ``rp_norm.sv:58``, the drained flags
     - a marker that would be acted on while the lane still holds tuples of the closed select
   * - ``rp_lane``
     - ``rp_splitters.sv:33``, bit 2 of a uniform splitter's reset value
     - keys within a few units of the uniform splitters
   * - ``rp_lane``
     - ``rp_sram_ram32x46.sv:12``, level-5 lower write data bit 31
     - keys at and next to every programmed level-5 splitter
   * - ``rp_lane``
     - ``rp_norm.sv:32``, bit 31 of the float inversion
     - float keys that differ in their low bits, against programmed splitters

These stay open in ``signoff/pending`` until the bench has the tests in the right-hand column.

One attempt followed. Keys at and just below all 511 uniform splitters in every lane did not catch
the ``rp_splitters.sv:33`` survivor, because that mutant sits on the write-data side of the node's
multiplexer (a programmed splitter's bit 2 held at 1), and the programmed value of that node
already has bit 2 set. The lane's count fell to 24 of 30 in that run, with a byte-compare mutant in
``rp_search.sv:67`` surviving that the run before had caught, so the change was reverted. A second
programmed tree with the complement values is the next test for the write-data survivors.

