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
