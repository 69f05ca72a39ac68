Run 1: first synthesis of the full RTL
======================================

Both levels were synthesized from the complete RTL at the slow corner with RVT and LVT cells,
registers kept, and the top with the lanes as black boxes. The run was made on the working tree
just before the top RTL was committed (aed2f05).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Planned cells
   * - ``rp_lane``
     - 14,349
     - 6,459
     - 35,000
   * - ``subiaco_rp``
     - 44,997
     - 13,363
     - 30,000

The lane's flip-flops match the plan, but its logic is far smaller than the estimate, so the whole
design with eight lanes comes to about 160,000 synthesized cells against a planned 310,000. The
sizing parameter is already at the top of its range, so ``N_LANES`` stays 8 and the shortfall is
reported rather than padded. Synthesis's own timing estimate met 900.9 ps at both levels with
a few picoseconds to spare, and both netlists were proved equivalent to the RTL.
