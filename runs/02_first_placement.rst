Run 2: first placement of both levels
=====================================

The lane was placed on its designed floorplan (54.4 x 192.2 um, 61.9% at the floorplan) and the top
on a 576.7 x 288.4 um die with the placed lane's abstract, at checkout 1f3223c with the flow files
that were committed next.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS, functional
     - TNS, functional
     - WNS, flow constraints
   * - ``rp_lane``
     - -37.9 ps
     - -0.60 ns
     - -153 ps
   * - ``subiaco_rp``
     - -267.3 ps
     - -34.4 ns
     - -1,070 ps

The top's worst path ran from ``u_rebalancer.threshold_last_next`` to ``query_above``: synthesis
had built the 49-bit threshold compare as a ripple chain of 17 OA331 cells.

::

   96.5   96.5 ^ u_rebalancer.threshold_last_next[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   ...    17 x OA331x1 / OA332x1 / AO331x1
   40.3 1098.9 ^ u_rebalancer.query_above[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
         -267.3   slack (VIOLATED)

Other top misses were the pass-1 merge (about 220 ps of wire from the lanes' counter data to the
adder tree) and the statistics read select. The flow-mode figures were dominated by ``scan_en``,
which carried a functional input delay in the flow's constraints although only shift mode uses it.

Fixes that followed: the compares and adders were restructured in the RTL (run 3), and the flow
mode no longer times setup from ``scan_en``.
