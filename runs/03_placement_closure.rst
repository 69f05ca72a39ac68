Run 3 and 4: placement closure
==============================

Run 3 (3f70001) placed the RTL with the rebalancer's carry-save merge and split threshold
compare, the decoded statistics read select and byte-wise search compares. The lane met timing
(+61.8 ps) and the top's own logic came to -26.4 ps, but the top's WNS stayed at -281.0 ps
(TNS -7.6 ns), now from port paths:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Cause
   * - ``g_lane[6/7].u_lane/scan_out`` to ``scan_out``
     - -281.0 ps
     - east lanes' chain ends timed at the functional period to the west edge
   * - ``tout_ready[0]`` to ``g_lane[0].u_io.tout_valid``
     - -117.7 ps
     - lane 0's ready pin lies at the east end of the south edge, unbuffered
   * - ``tin_key[*]`` to ``g_lane[*].u_io.in_key``
     - -98.9 ps
     - byte-interleaved pins, unbuffered wires
   * - ``scan_in`` to the lanes' ``scan_in``
     - -89.1 ps
     - as for ``scan_out``

The scan ports carry data only in shift mode: with ``scan_en`` low the scan inputs reach no
register and the tester does not strobe the outputs. Their setup is now timed in shift mode only,
with the hold check kept in every mode. The other paths were long unbuffered wires, which the
flow repaired only after the clock tree. Run 4 (39907bd) adds the flow's setup repair after
detailed placement.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS before (run 3)
     - WNS after (run 4)
     - TNS after
     - Utilization after
   * - ``rp_lane``
     - +61.8 ps
     - +79.3 ps
     - 0
     - 63.4%
   * - ``subiaco_rp``
     - -281.0 ps
     - +5.1 ps
     - 0
     - 57.7%

Not run at this stage: the clock tree, hold, routing and the fast corner.

Run 5 (51552dd) moved the top's ``axi_clk`` scan chain to the last chain port and timed that port
against ``axi_clk``, after the early sign-off run had failed ``constrained`` with an unbounded
``clk`` to ``axi_clk`` path into the ``axi_clk`` synchronizer's scan input. The new placement gave
+18.6 ps at the top and +79.3 ps in the lane, and the early sign-off run passed at both levels.
