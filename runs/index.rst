Runs
====

Every run that reached a stage of the flow or a sign-off check, newest last. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the typical-only SRAM views and 27 ps of setup
uncertainty, with ideal clocks before the clock tree. Hold is not judged before the clock tree, and
after it is given at the fast corner (FF). The overflow column gives global placement's density
overflow until a level is routed, and global routing's overflow after. Cells exclude taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - 1
     - before aed2f05
     - rp_lane
     - synthesis
     - met (estimate)
     - 0
     - not run
     - n/a
     - n/a
     - 5,597
     - 14,349
   * - 1
     - before aed2f05
     - subiaco_rp
     - synthesis
     - met (estimate)
     - 0
     - not run
     - n/a
     - n/a
     - not recorded
     - 44,997
   * - 2
     - 1f3223c
     - rp_lane
     - placement
     - -37.9
     - -0.60
     - not run
     - 0.099
     - n/a
     - 6,298
     - not recorded
   * - 2
     - 1f3223c
     - subiaco_rp
     - placement
     - -267.3
     - -34.4
     - not run
     - 0.099
     - n/a
     - 92,674
     - not recorded
   * - 3
     - 3f70001
     - rp_lane
     - placement
     - +61.8
     - 0
     - not run
     - 0.099
     - n/a
     - not recorded
     - not recorded
   * - 3
     - 3f70001
     - subiaco_rp
     - placement
     - -281.0
     - -7.6
     - not run
     - 0.099
     - n/a
     - not recorded
     - not recorded
   * - 4
     - 39907bd
     - rp_lane
     - placement with setup repair
     - +79.3
     - 0
     - not run
     - 0.099
     - n/a
     - 6,354
     - 16,251
   * - 4
     - 39907bd
     - subiaco_rp
     - placement with setup repair
     - +5.1
     - 0
     - not run
     - 0.099
     - n/a
     - 93,766
     - 54,828
   * - 5
     - 51552dd
     - rp_lane
     - placement with setup repair
     - +79.3
     - 0
     - not run
     - 0.099
     - n/a
     - 6,354
     - 16,251
   * - 5
     - 51552dd
     - subiaco_rp
     - placement with setup repair
     - +18.6
     - 0
     - not run
     - 0.099
     - n/a
     - 93,769
     - 55,047
   * - 6
     - aed2f05 with the workload run only
     - subiaco_rp
     - sign-off mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 17 of 30 caught

   * - 7
     - d632c55
     - both
     - sign-off mutants, twelve bench runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 25 of 30 caught at each level
   * - 8
     - ef025a4 with the clock tree and routing settings
     - rp_lane
     - detailed route, 1,346 violations
     - +65.7
     - 0
     - +6.0 ps (FF)
     - 0
     - 1,346
     - 6,758
     - 20,660
   * - 9
     - as run 8, east SRAM column at x = 45.304 um
     - rp_lane
     - detailed route
     - +68.3
     - 0
     - +8.0 ps (FF)
     - 0
     - 0
     - 6,760
     - 20,588
   * - 10
     - c5484de
     - rp_lane
     - detailed route
     - +69.9
     - 0
     - +2.1 (FF)
     - 0 (global route)
     - 0
     - not recorded
     - not recorded
   * - 11
     - 5910876
     - rp_lane
     - placement with setup repair
     - +88.6
     - 0
     - not run
     - 0.099
     - n/a
     - 6,360
     - 16,271
   * - 11
     - 5910876
     - subiaco_rp
     - placement with setup repair
     - +36.6
     - 0
     - not run
     - 0.099
     - n/a
     - 93,813
     - 54,995

Records: :doc:`01_first_synthesis`, :doc:`02_first_placement`, :doc:`03_placement_closure`,
:doc:`04_first_mutants`, :doc:`05_first_route`.
