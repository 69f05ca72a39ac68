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
   * - 12
     - 5b957b7
     - rp_lane
     - detailed route, final GDS
     - +47.7
     - 0
     - +6.3 (FF)
     - not recorded
     - 0
     - not recorded
     - not recorded
   * - 12
     - 5b957b7
     - subiaco_rp
     - detailed route, final GDS
     - -218.3
     - not recorded
     - -58.1 (FF)
     - not recorded
     - 0
     - not recorded
     - not recorded
   * - 13
     - 1aeb1dc
     - rp_lane
     - detailed route, final GDS
     - +45.8
     - 0
     - +7.2 (FF)
     - not recorded
     - 0
     - not recorded
     - not recorded
   * - 13
     - 1aeb1dc
     - subiaco_rp
     - repair on the routed database
     - -49.7
     - not recorded
     - -32.2 (FF)
     - not recorded
     - 0
     - not recorded
     - not recorded
   * - 14
     - d70dba4
     - subiaco_rp
     - repair on the routed database
     - -39.4
     - not recorded
     - +12.7 (FF)
     - not recorded
     - 0
     - not recorded
     - not recorded
   * - 15
     - 1aeb1dc
     - rp_lane
     - whole sign-off run, drop and record failed
     - +42.0 (sign-off)
     - 0
     - +6.9 (sign-off)
     - n/a
     - 0
     - 3,543
     - not recorded
   * - 16
     - 438e5bb
     - rp_lane
     - detailed route, final GDS; sign-off power and drop
     - +65.0
     - 0
     - +5.1 (FF)
     - 1 track (global route)
     - 0
     - 3,594
     - 20,623
   * - 17
     - 438e5bb
     - subiaco_rp
     - repair on the routed database
     - -24.7
     - not recorded
     - +5.0 (FF)
     - not recorded
     - 0
     - not recorded
     - not recorded
   * - 18
     - e9e397e
     - rp_lane
     - whole sign-off run, SIGNOFF PASS
     - +66.1 (sign-off)
     - 0
     - +3.2 (sign-off)
     - n/a
     - 0
     - 3,594
     - 20,623
   * - 19
     - 438e5bb
     - subiaco_rp
     - whole sign-off run, stopped before the deck check
     - -32.1 (sign-off)
     - -1.95
     - passes
     - n/a
     - 0
     - not recorded
     - not recorded
   * - 20
     - 1923d5d
     - subiaco_rp
     - repair on the routed database
     - -15.4
     - not recorded
     - +10.4 (FF)
     - not recorded
     - 0
     - not recorded
     - not recorded
   * - 21
     - 577288d
     - subiaco_rp
     - useful skew and repair on the routed database
     - -2.1
     - not recorded
     - +8.0 (FF)
     - 90 tracks (global route)
     - 0
     - not recorded
     - not recorded
   * - 22
     - 577288d
     - subiaco_rp
     - whole sign-off run; deck, slack and port buffers failed
     - -3.0 (sign-off)
     - -0.006
     - +10.6 (sign-off)
     - n/a
     - 0
     - 9,992
     - 64,413
   * - 23
     - 8fd03f5
     - subiaco_rp
     - M7 straps 0.64 um, skew from 10 ps early
     - +0.4
     - 0
     - +8.8 (FF)
     - not recorded
     - 0
     - not recorded
     - not recorded
   * - 24
     - 73be28d
     - rp_lane
     - whole sign-off run on the rebuilt lane, SIGNOFF PASS
     - +56.6 (sign-off)
     - 0
     - +2.3 (sign-off)
     - n/a
     - 0
     - 3,615
     - 20,935
   * - 25
     - 8fd03f5
     - subiaco_rp
     - whole sign-off run, stopped before mutants and deck; slew and drop failed
     - passes
     - 0
     - passes
     - n/a
     - 0
     - not recorded
     - not recorded
   * - 26
     - ae27e92
     - subiaco_rp
     - slew repair, two repair rounds, M7 straps at 5.4 um
     - -2.6
     - not recorded
     - +13.3 (FF)
     - not recorded
     - 0
     - not recorded
     - not recorded
   * - 27
     - ae27e92
     - subiaco_rp
     - whole sign-off run, stopped before the deck check; setup failed
     - -10.3 (sign-off)
     - -0.047
     - passes
     - n/a
     - 0
     - not recorded
     - not recorded
   * - 28
     - 51f7d0e
     - subiaco_rp
     - useful skew for every tuple input register ahead of the mean; sign-off slack, electrical and clocks
     - +2.0 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 111 tracks (global route)
     - 0
     - 10,336
     - 68,853
   * - 29
     - 51f7d0e
     - subiaco_rp
     - whole sign-off run of run 28's top, SIGNOFF PASS
     - +2.0 (sign-off)
     - 0
     - +7.4 (sign-off)
     - n/a
     - 0
     - 10,336
     - 68,853
   * - 30
     - 58830f6 (trial)
     - subiaco_rp
     - global route; sparse band at the lanes' north edge only
     - not recorded
     - not recorded
     - not recorded
     - 115 tracks (global route)
     - not recorded
     - not recorded
     - not recorded
   * - 31
     - 58830f6
     - subiaco_rp
     - global route; rows cleared around the lanes, sparse bands, lane halo 3.24 um
     - not recorded
     - not recorded
     - not recorded
     - 2 to 3 tracks; lane 0
     - not recorded
     - not recorded
     - not recorded
   * - 32
     - 58830f6 (trials)
     - subiaco_rp
     - global route; lane halo 6.48 um, or placement density 0.40
     - not recorded
     - not recorded
     - not recorded
     - 12 and 16 tracks
     - not recorded
     - not recorded
     - not recorded
   * - 33
     - 58830f6 (trials)
     - subiaco_rp
     - global route; lane density 0.58, lane halo 2.7 um, or lane M5 straps at 5.4 um
     - not recorded
     - not recorded
     - not recorded
     - 6, 3 and 2 tracks
     - not recorded
     - not recorded
     - not recorded
   * - 34
     - 41d17bb
     - rp_lane
     - whole sign-off run; all passed but the record, then 2.6% off
     - +58.1 (sign-off)
     - 0
     - +4.5 (sign-off)
     - 0 (global route)
     - 0
     - 3,522
     - not recorded
   * - 35
     - 41d17bb
     - subiaco_rp
     - sign-off without deck, LVS and constraint audits; setup failed on tuple inputs
     - -6.3 (sign-off)
     - not recorded
     - passes
     - 2 tracks (global route)
     - 0
     - not recorded
     - not recorded
   * - 36
     - 915f111
     - subiaco_rp
     - routed repair on sign-off's reference register; sign-off slack and electrical
     - +8.2; +1.8 (sign-off)
     - 0
     - +12.5; +12.0 (sign-off)
     - 2 tracks (global route)
     - 0
     - 10,471
     - 70,468
   * - 37
     - 915f111, trial
     - subiaco_rp
     - double spacing only on clock nets over 100 um; not kept
     - +6.0
     - 0
     - +12.9 (FF)
     - 2 tracks (global route)
     - 0
     - 10,480
     - 70,170
   * - 38
     - 915f111, trial
     - subiaco_rp
     - M5 straps of the two rails 5.4 um apart; not kept
     - +14.5
     - 0
     - +12.7 (FF)
     - 3 tracks (global route)
     - 0
     - 10,592
     - 72,757
   * - 39
     - 915f111, trial
     - subiaco_rp
     - the top cells' straps on M3; not kept
     - +8.3
     - 0
     - +14.3 (FF)
     - 3 tracks (global route)
     - 0
     - 10,769
     - 73,139
   * - 40
     - 9c07c97, clean clone
     - rp_lane
     - make signoff: whole sign-off run, SIGNOFF PASS
     - +58.1 (sign-off); +67.3 (flow)
     - 0
     - +4.5 (sign-off); +7.2 (FF, flow)
     - 0 (global route)
     - 0
     - 3,522
     - 19,861
   * - 40
     - 9c07c97, clean clone
     - subiaco_rp
     - make signoff: whole sign-off run, SIGNOFF PASS; own scripts and flat timing pass
     - +1.8 (sign-off); +8.2 (flow)
     - 0
     - +12.0 (sign-off); +12.5 (FF, flow)
     - 2 tracks (global route)
     - 0
     - 10,471
     - 70,468
   * - 41
     - 801fd4c (run 40's build); hand-off at 718d2cc
     - both
     - make release: release runs, SIGNOFF PASS at both levels; make handoff
     - as run 40
     - 0
     - as run 40
     - as run 40
     - 0
     - as run 40
     - as run 40
   * - 42
     - 35639d2, trial
     - subiaco_rp
     - global route: run 40's settings again, at four threads; not kept
     - +0.8
     - 0
     - +10.1 (FF)
     - 2 tracks (2 after the first route)
     - not routed
     - 10,195 (global route)
     - 65,720 (global route)
   * - 43
     - 35639d2, trial
     - subiaco_rp
     - global route: 100 rounds of congestion removal in place of 30; not kept
     - +0.8
     - 0
     - +10.1 (FF)
     - 2 tracks (2 after the first route)
     - not routed
     - 10,195 (global route)
     - 65,720 (global route)
   * - 44
     - 35639d2, trial
     - subiaco_rp
     - global route: placement aims routes at 90% of the tracks; not kept
     - +11.4
     - 0
     - +10.2 (FF)
     - 1 tracks (2 after the first route)
     - not routed
     - 9,877 (global route)
     - 62,439 (global route)
   * - 45
     - 35639d2, trial
     - subiaco_rp
     - global route: placement aims routes at 85% of the tracks; not kept
     - +5.6
     - 0
     - +8.3 (FF)
     - 2 tracks (2 after the first route)
     - not routed
     - 10,029 (global route)
     - 63,645 (global route)
   * - 46
     - 35639d2, trial
     - subiaco_rp
     - global route: M5 straps every 21.6 um; not kept
     - +12.7
     - 0
     - +10.1 (FF)
     - 12 tracks (15 after the first route)
     - not routed
     - 10,276 (global route)
     - 65,067 (global route)
   * - 47
     - 35639d2, trial
     - subiaco_rp
     - global route: M5 straps every 21.6 um, placement at 90%; not kept
     - +1.0
     - 0
     - +10.5 (FF)
     - 1 tracks (0 after the first route)
     - not routed
     - 10,174 (global route)
     - 65,256 (global route)
   * - 48
     - 35639d2, trial
     - subiaco_rp
     - global route: the other half of those M5 straps, placement at 90%; not kept
     - +21.6
     - 0
     - +10.3 (FF)
     - 3 tracks (3 after the first route)
     - not routed
     - 10,233 (global route)
     - 64,792 (global route)
   * - 49
     - 35639d2, trial
     - subiaco_rp
     - global route: M5 straps every 43.2 um, placement at 90%; not kept
     - +0.7
     - 0
     - +10.2 (FF)
     - 2 tracks (1 after the first route)
     - not routed
     - 10,492 (global route)
     - 67,005 (global route)
   * - 50
     - 35639d2, trial
     - subiaco_rp
     - global route: M4 to M7 capacity cut by 20% in place of 25%, placement at 90%; not kept
     - +21.9
     - 0
     - +6.1 (FF)
     - 2 tracks (14 after the first route)
     - not routed
     - 9,966 (global route)
     - 62,717 (global route)
   * - 51
     - 35639d2, trial
     - subiaco_rp
     - global route: capacity cut by 40, 30, 20, 20, 15 and 15% on M2 to M7, at global route only; not kept
     - +0.2
     - 0
     - +10.3 (FF)
     - 6 tracks (5 after the first route)
     - not routed
     - 10,167 (global route)
     - 65,369 (global route)
   * - 52
     - 35639d2, trial
     - subiaco_rp
     - global route: the same cuts, placement at 90%; not kept
     - +3.3
     - 0
     - +10.1 (FF)
     - 3 tracks (3 after the first route)
     - not routed
     - 9,837 (global route)
     - 62,444 (global route)
   * - 53
     - 35639d2, trial
     - subiaco_rp
     - global route: every net routed again after the repairs, placement at 90%; not kept
     - +9.5
     - 0
     - +9.3 (FF)
     - 16 tracks (2 after the first route)
     - not routed
     - 9,877 (global route)
     - 62,439 (global route)
   * - 54
     - 35639d2, trial
     - subiaco_rp
     - global route: every net routed again after the repairs, M5 straps every 21.6 um, placement at 90%; not kept
     - -0.8
     - -0.0008
     - +10.5 (FF)
     - 25 tracks (0 after the first route)
     - not routed
     - 10,174 (global route)
     - 65,256 (global route)
   * - 55
     - 35639d2, trial
     - subiaco_rp
     - global route: nets through the edges over capacity routed again, up to five rounds; not kept
     - +0.8
     - 0
     - +10.1 (FF)
     - 2 tracks (2 after the first route)
     - not routed
     - 10,195 (global route)
     - 65,720 (global route)
   * - 56
     - 35639d2, trial
     - subiaco_rp
     - global route: the same, placement at 90%; not kept
     - +11.4
     - 0
     - +10.2 (FF)
     - 1 tracks (2 after the first route)
     - not routed
     - 9,877 (global route)
     - 62,439 (global route)
   * - 57
     - 35639d2, trial
     - subiaco_rp
     - global route: the same, M5 straps every 21.6 um, placement at 90%; not kept
     - +1.0
     - 0
     - +10.5 (FF)
     - 1 tracks (0 after the first route)
     - not routed
     - 10,174 (global route)
     - 65,256 (global route)
   * - 58
     - 35639d2, trial
     - subiaco_rp
     - global route: via stacks to the M5 straps on every other rail; not kept
     - -3.1
     - -0.0072
     - +10.5 (FF)
     - 4 tracks (4 after the first route)
     - not routed
     - 10,287 (global route)
     - 64,594 (global route)
   * - 59
     - 35639d2, trial
     - subiaco_rp
     - global route: stacks on every other rail, placement at 90%; routed in run 70
     - -1.7
     - -0.0021
     - +10.2 (FF)
     - 0 tracks (0 after the first route)
     - not routed
     - 10,083 (global route)
     - 63,985 (global route)
   * - 60
     - 35639d2, trial
     - subiaco_rp
     - global route: stacks on every other rail, placement at 85%; not kept
     - +11.9
     - 0
     - +7.4 (FF)
     - 1 tracks (1 after the first route)
     - not routed
     - 9,855 (global route)
     - 62,713 (global route)
   * - 61
     - 35639d2, trial
     - subiaco_rp
     - global route: stacks on every other rail, M6 straps every 21.6 um, placement at 90%; not kept
     - +3.8
     - 0
     - +10.5 (FF)
     - 1 tracks (1 after the first route)
     - not routed
     - 10,193 (global route)
     - 65,768 (global route)
   * - 62
     - 35639d2, trial
     - subiaco_rp
     - global route: stacks on every other rail, the other half of those M6 straps, placement at 90%; not kept
     - +22.5
     - 0
     - +10.2 (FF)
     - 2 tracks (0 after the first route)
     - not routed
     - 10,211 (global route)
     - 63,161 (global route)
   * - 63
     - 35639d2, trial
     - subiaco_rp
     - global route: stacks on every other rail, placement at 90%, sparse band 10.8 um tall; not kept
     - +8.4
     - 0
     - +5.7 (FF)
     - 8 tracks (10 after the first route)
     - not routed
     - 10,396 (global route)
     - 67,668 (global route)
   * - 64
     - 35639d2, trial
     - subiaco_rp
     - global route: scan chains restitched in 5 ps bands of clock arrival in place of 20; not kept
     - +12.2
     - 0
     - +8.5 (FF)
     - 4 tracks (5 after the first route)
     - not routed
     - 10,274 (global route)
     - 65,417 (global route)
   * - 65
     - 35639d2, trial
     - subiaco_rp
     - global route: scan chains restitched in 1 ps bands; not kept
     - -2.5
     - -0.0039
     - +9.1 (FF)
     - 64 tracks (11 after the first route)
     - not routed
     - 10,179 (global route)
     - 65,263 (global route)
   * - 66
     - 35639d2, trial
     - subiaco_rp
     - global route: 5 ps bands, stacks on every other rail, placement at 90%; not kept
     - +12.2
     - 0
     - +10.3 (FF)
     - 2 tracks (0 after the first route)
     - not routed
     - 10,001 (global route)
     - 63,946 (global route)
   * - 67
     - 35639d2, trial
     - subiaco_rp
     - global route: stacks on every other rail, M5 straps every 5.4 um; not kept
     - +20.3
     - 0
     - +10.2 (FF)
     - 20 tracks (37 after the first route)
     - not routed
     - 10,203 (global route)
     - 64,684 (global route)
   * - 68
     - 35639d2, trial
     - subiaco_rp
     - global route: stacks on every other rail, M5 straps every 5.4 um, placement at 85%; not kept
     - +14.9
     - 0
     - +10.3 (FF)
     - 4 tracks (5 after the first route)
     - not routed
     - 10,211 (global route)
     - 66,825 (global route)
   * - 69
     - 35639d2, trial
     - subiaco_rp
     - global route: stacks on every other rail, M5 straps every 5.4 um, placement at 90%; kept
     - +6.8
     - 0
     - +10.2 (FF)
     - 0 tracks (1 after the first route)
     - not routed
     - 10,375 (global route)
     - 68,638 (global route)
   * - 70
     - c515b58 with straps at 10.8 um and a routed aim of 5 ps, trial
     - subiaco_rp
     - routed, run 59's setting; sign-off slack and drop: 2.83% on VDD fails; not kept
     - +2.4 (sign-off); +4.0 (flow)
     - 0
     - +9.3 (sign-off); +12.8 (FF, flow)
     - 0 (global route)
     - 0
     - 10,083 (global route)
     - 63,985 (global route)
   * - 71
     - c515b58 with a routed aim of 5 ps, trial
     - subiaco_rp
     - routed, run 69's setting; sign-off slack, drop, grid, LVS and deck: setup fails
     - -3.5 (sign-off); +2.9 (flow)
     - -0.0035 (sign-off)
     - +12.3 (sign-off); +11.8 (FF, flow)
     - 0 (global route)
     - 0
     - 10,375 (global route)
     - 68,638 (global route)
   * - 72
     - c515b58
     - subiaco_rp
     - routed, routed repair aiming at 10 ps; sign-off slack passes
     - +1.9 (sign-off); +7.8 (flow)
     - 0
     - +12.4 (sign-off); +12.6 (FF, flow)
     - 0 (global route)
     - 0
     - 10,718
     - 74,367
   * - 73
     - cad588d, clean clone
     - rp_lane
     - make signoff: whole sign-off run, SIGNOFF PASS
     - +58.1 (sign-off); +67.3 (flow)
     - 0
     - +4.5 (sign-off); +7.2 (FF, flow)
     - 0 (global route)
     - 0
     - 3,522
     - 19,861
   * - 73
     - cad588d, clean clone
     - subiaco_rp
     - make signoff: whole sign-off run, SIGNOFF PASS; own scripts stop at the placement slack check
     - +1.9 (sign-off); +7.8 (flow); -27.4 (placement, read back)
     - 0; -0.245 (placement)
     - +12.4 (sign-off); +12.6 (FF, flow)
     - 0 (global route)
     - 0
     - 10,718
     - 74,367
   * - 74
     - run 73's build with d6594db
     - both
     - make signoff-scripts: every own script passes, the placement slack as listed; flat timing
       +1.9 ps at SS, +7.4 ps hold at FF
     - as run 73
     - as run 73
     - as run 73
     - 0 (own overflow check)
     - 0
     - as run 73
     - as run 73
   * - 75
     - run 73's build
     - subiaco_rp
     - flat timing at TT, functional mode, for the clock arrivals
     - +113.8 (flat, TT)
     - 0
     - not run
     - as run 73
     - as run 73
     - as run 73
     - as run 73
   * - 76
     - 2ab676d, trial
     - subiaco_rp
     - global route: run 73's setting, read back at placement (-27.4 ps); not kept
     - +6.8
     - 0
     - +10.4 (FF)
     - 0 tracks (1 after the first route)
     - not routed
     - 10,375 (global route)
     - 68,638 (global route)
   * - 77
     - 2ab676d with a full second round, trial
     - subiaco_rp
     - global route: placement repaired again on its read-back database, all cells free; not kept
     - +8.7
     - 0
     - +10.4 (FF)
     - 7 tracks (7 after the first route)
     - not routed
     - 9,860 (global route)
     - 61,624 (global route)
   * - 78
     - 2ab676d with a second round of a few cells, trial
     - subiaco_rp
     - global route: placement repaired again, a few cells of the failing paths, none moved; not kept
     - +2.5
     - 0
     - +10.1 (FF)
     - 2 tracks (3 after the first route)
     - not routed
     - 10,034 (global route)
     - 63,845 (global route)
   * - 79
     - run 78 with a 15% cut on M6 and M7, trial
     - subiaco_rp
     - global route: run 78's tree, M6 and M7 capacity cut by 15% in place of 25%; not kept
     - +11.7
     - 0
     - +9.9 (FF)
     - 3 tracks (10 after the first route)
     - not routed
     - 10,032 (global route)
     - 63,860 (global route)
   * - 80
     - run 78 with placement at 85%, trial
     - subiaco_rp
     - global route: placement aims routes at 85%, placement meets setup read back; not kept
     - +14.9
     - 0
     - +10.3 (FF)
     - 4 tracks (5 after the first route)
     - not routed
     - 10,211 (global route)
     - 66,825 (global route)
   * - 81
     - run 78 with the lane row 4.32 um further south, trial
     - subiaco_rp
     - global route: south band 51.68 um, north band 44.32 um; not kept
     - +16.6
     - 0
     - +10.6 (FF)
     - 16 tracks (46 after the first route)
     - not routed
     - 10,382 (global route)
     - 67,669 (global route)
   * - 82
     - run 78 with a second sparse band, trial
     - subiaco_rp
     - global route: 55% cell density in 8.64 um above the north pin band; not kept
     - +13.4
     - 0
     - +10.2 (FF)
     - 4 tracks (26 after the first route)
     - not routed
     - 10,049 (global route)
     - 63,578 (global route)
   * - 83
     - run 78 with sparse stacks in the north band, trial
     - subiaco_rp
     - global route: rails north of the lanes meet a stack at every fourth column; kept
     - +16.0
     - 0
     - +9.7 (FF)
     - 0 tracks (0 after the first route)
     - not routed
     - 9,891 (global route)
     - 61,981 (global route)
   * - 84
     - run 83 with a full second round, trial
     - subiaco_rp
     - global route: run 83's grid, the second placement round with all cells free; not kept
     - +16.9
     - 0
     - +10.7 (FF)
     - 4 tracks (4 after the first route)
     - not routed
     - 10,052 (global route)
     - 64,499 (global route)
   * - 85
     - run 83 with placement at 85%, trial
     - subiaco_rp
     - global route: run 83's grid, placement at 85%; not kept
     - +1.3
     - 0
     - +10.3 (FF)
     - 1 track (7 after the first route)
     - not routed
     - 10,108 (global route)
     - 64,934 (global route)
   * - 86
     - 7fd9535's files before their commit, trial
     - subiaco_rp
     - routed; sign-off slack and drop alone: pass (+10.4 ps, hold +13.0 ps, VDD 1.22%)
     - +10.4 (sign-off); +14.3 (flow); 0.0 (placement, read back)
     - 0
     - +13.0 (sign-off); +13.2 (FF, flow)
     - 0 (global route)
     - 0
     - 10,264 (global route)
     - 65,162 (global route)
   * - 87
     - 85ca491, clean clone
     - rp_lane
     - make signoff: whole sign-off run, SIGNOFF PASS
     - +58.1 (sign-off); +67.3 (flow)
     - 0
     - +4.5 (sign-off); +7.2 (FF, flow)
     - 0 (global route)
     - 0
     - 3,522
     - 19,861
   * - 87
     - 85ca491, clean clone
     - subiaco_rp
     - make signoff: whole sign-off run, SIGNOFF PASS; every own script passes, status 0; flat timing +10.4 ps at SS, +7.4 ps hold at FF
     - +10.4 (sign-off); +14.3 (flow); 0.0 (placement, read back)
     - 0
     - +13.0 (sign-off); +13.2 (FF, flow)
     - 0 (global route)
     - 0
     - 10,557
     - 70,171
   * - 88
     - run 87's build
     - subiaco_rp
     - flat timing at TT, functional mode, for the clock arrivals
     - +143.6 (flat, TT)
     - 0
     - not run
     - as run 87
     - as run 87
     - as run 87
     - as run 87
   * - 89
     - 59bb4cd (run 87's build)
     - both
     - make release: release runs, SIGNOFF PASS at both levels, every recorded figure as run 87's
     - as run 87
     - 0
     - as run 87
     - as run 87
     - 0
     - as run 87
     - as run 87
   * - 90
     - 59bb4cd (run 87's build)
     - both
     - make handoff: views, package and manifest; the standalone constraints' port slacks equal sign-off's
     - as run 87
     - 0
     - as run 87
     - as run 87
     - 0
     - as run 87
     - as run 87
   * - 91
     - e9c6a54 with S 40.5, N 36.72
     - subiaco_rp
     - global route
     - -3.6
     - not kept
     - +8.8
     - 4
     - not routed
     - not read
     - not read
   * - 92
     - e9c6a54 with S 36.72, N 40.5
     - subiaco_rp
     - global route
     - -31.7
     - not kept
     - +10.4
     - 11
     - not routed
     - not read
     - not read
   * - 93
     - e9c6a54 with S 34.56, N 34.56
     - subiaco_rp
     - global route
     - -109.6
     - -21.37
     - +1.9
     - 50
     - not routed
     - not read
     - not read
   * - 94
     - e9c6a54 with S 40.5, N 36.72, south stacks every fourth column
     - subiaco_rp
     - global route
     - +8.3
     - 0
     - +10.2
     - 6
     - not routed
     - not read
     - not read
   * - 95
     - as 94, S 37.8
     - subiaco_rp
     - global route
     - -11.2
     - not kept
     - +9.9
     - not read
     - not routed
     - not read
     - not read
   * - 96
     - as 94, N 33.48
     - subiaco_rp
     - global route
     - -83.8
     - not kept
     - +7.4
     - 1,119
     - not routed
     - not read
     - not read
   * - 97
     - as 94, S 43.2
     - subiaco_rp
     - global route
     - +3.8
     - 0
     - +10.4
     - 4
     - not routed
     - not read
     - not read
   * - 98
     - as 94, S 42.12
     - subiaco_rp
     - global route
     - +10.5
     - 0
     - +10.1
     - 23
     - not routed
     - not read
     - not read
   * - 99
     - as 94, S 43.2, N 35.64
     - subiaco_rp
     - global route
     - +3.3
     - 0
     - +7.2
     - not read
     - not routed
     - not read
     - not read
   * - 100
     - as 97, stacks every eighth column
     - subiaco_rp
     - global route
     - +4.2
     - 0
     - +10.4
     - not read
     - not routed
     - not read
     - not read
   * - 101
     - as 97, 30% density along the south edge
     - subiaco_rp
     - global route
     - -13.1
     - not kept
     - +10.7
     - 12
     - not routed
     - not read
     - not read
   * - 102
     - as 94, S 40.5, N 40.5
     - subiaco_rp
     - global route
     - +8.3
     - 0
     - +10.9
     - 0
     - not routed
     - not read
     - 64,865
   * - 103
     - as 97, VDD stacks half a share from VSS
     - subiaco_rp
     - global route
     - +3.3
     - 0
     - +10.4
     - 11
     - not routed
     - not read
     - not read
   * - 104
     - as 102, stacks as 103
     - subiaco_rp
     - global route
     - +21.8
     - 0
     - +10.3
     - 1
     - not routed
     - not read
     - not read
   * - 105
     - as 94, stacks as 103
     - subiaco_rp
     - global route
     - -1.2
     - not kept
     - +10.1
     - 11
     - not routed
     - not read
     - not read
   * - 106
     - as 104, S 38.88
     - subiaco_rp
     - global route
     - +0.2
     - 0
     - +10.1
     - 17
     - not routed
     - not read
     - not read
   * - 107
     - as 104, N 39.42
     - subiaco_rp
     - global route
     - +14.3
     - 0
     - +10.3
     - 1
     - not routed
     - not read
     - not read
   * - 108
     - as 102, no rail stacks (probe)
     - subiaco_rp
     - placement, stopped by the grid check
     - not run
     - not run
     - not run
     - not run
     - not routed
     - not read
     - not read
   * - 109
     - as 102, no M5 straps (probe)
     - subiaco_rp
     - global route
     - +10.9
     - 0
     - +10.5
     - 4
     - not routed
     - not read
     - not read
   * - 110
     - as 102, on 8 threads
     - subiaco_rp
     - global route
     - +8.3
     - 0
     - +10.9
     - 0
     - not routed
     - not read
     - 64,865
   * - 111
     - bd79a4b with release 1.1 routed repair
     - subiaco_rp
     - final; sign-off slack check fails on tout_ready[1]
     - +14.1 (flow); -7.9 (sign-off)
     - -0.008 (sign-off)
     - +12.7 (FF, flow)
     - 0
     - 0
     - not read
     - 69,727
   * - 112
     - as 111, chains in tree order, 100 ps
     - subiaco_rp
     - global route
     - -7.5
     - not kept
     - +10.3
     - 2
     - not routed
     - not read
     - not read
   * - 113
     - as 111, chains in tree order, 150 ps
     - subiaco_rp
     - global route
     - -2.2
     - not kept
     - +10.8
     - 2
     - not routed
     - not read
     - 63,247
   * - 114
     - f8b99d3 content
     - subiaco_rp
     - final; sign-off slack, electrical and drop checks pass
     - +21.1 (flow); +3.6 (sign-off)
     - 0
     - +12.5 (FF, flow); +12.2 (sign-off)
     - 0
     - 0
     - 10,504
     - 68,280
   * - 115
     - f8b99d3, clean clone
     - rp_lane
     - make signoff: whole sign-off run, SIGNOFF PASS
     - +58.1 (sign-off); +67.3 (flow)
     - 0
     - +4.5 (sign-off); +7.2 (FF, flow)
     - 0 (global route)
     - 0
     - 3,522
     - 19,861
   * - 115
     - f8b99d3, clean clone
     - subiaco_rp
     - make signoff: whole sign-off run, SIGNOFF PASS; every own script passes, status 0, 70 minutes; flat timing +3.6 ps at SS, +7.4 ps hold at FF
     - +3.6 (sign-off); +21.1 (flow); placement read back, second round run
     - 0
     - +12.2 (sign-off); +12.5 (FF, flow)
     - 0 (global route)
     - 0
     - 10,504
     - 68,280
   * - 116
     - d3c2886 (run 115's build)
     - both
     - make release: release runs, SIGNOFF PASS at both levels, every recorded figure as run 115's, 58 minutes
     - as run 115
     - 0
     - as run 115
     - as run 115
     - 0
     - as run 115
     - as run 115
   * - 117
     - 4388496 (run 115's build)
     - both
     - make handoff: views, package and manifest; the standalone constraints' port slacks equal sign-off's
     - as run 115
     - 0
     - as run 115
     - as run 115
     - 0
     - as run 115
     - as run 115
   * - 118
     - run 115's build
     - subiaco_rp
     - flat timing at TT, functional mode, for the clock arrivals
     - +121.6 (flat, TT)
     - 0
     - not run
     - as run 115
     - as run 115
     - as run 115
     - as run 115
   * - 119
     - run 115's build, scripts/norm_key_timing.tcl
     - rp_lane
     - static timing into the 64 normalized-key flip-flops, routed and synthesized, release 1.2
     - +283.4 (SS, routed)
     - 0
     - +29.6 (FF, routed)
     - as run 115
     - as run 115
     - as run 115
     - as run 115
   * - 120
     - aeb3ffe with the RTL patch of fe0f4d0, in a worktree
     - rp_lane
     - synthesis of release 1.3
     - +212.7 into the normalized key (ideal clock, no wires)
     - 0
     - +33.7 (FF, same)
     - n/a
     - n/a
     - 5,647
     - 14,939
   * - 121
     - e4d3b09 to c13baca
     - both
     - release 1.3 configurations: lock, design, bench pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 runs pass at each level
   * - 122
     - c13baca
     - subiaco_rp
     - patched bench on release 1.2's RTL: keys and mixed fail, as they must
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10 of 12 runs pass
   * - 123
     - c13baca
     - rp_lane
     - release 1.3 coverage and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 29 of 30 caught
   * - 124
     - c13baca
     - subiaco_rp
     - release 1.3 coverage and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 28 of 30 caught
   * - 125
     - c13baca
     - both
     - second mutant draw (seed 1): lane below its bar
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane 25, top 26 of 30
   * - 126
     - c13baca, release 1.2's sources
     - rp_lane
     - second mutant draw (seed 1) of the frozen bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 23 of 30 caught
   * - 127
     - 3b57e07
     - subiaco_rp
     - final patched bench on release 1.2's RTL: keys and mixed fail, as they must
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10 of 12 runs pass
   * - 128
     - 3b57e07
     - rp_lane
     - release 1.3 coverage and mutants, final bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 29 of 30 caught
   * - 129
     - 3b57e07
     - subiaco_rp
     - release 1.3 coverage and mutants, final bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 28 of 30 caught
   * - 130
     - 3b57e07
     - rp_lane
     - second mutant draw (seed 1), final bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 27 of 30 caught
   * - 131
     - 3b57e07
     - subiaco_rp
     - second mutant draw (seed 1), final bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 26 of 30, two equivalent
   * - 132
     - c13baca, clean clone
     - both
     - CI (sh .ci/run), 2,079 s, passed
     - as run 115
     - 0
     - as run 115
     - 0
     - 0
     - as run 115
     - as run 115
   * - 133
     - 9d88bd8, clean clone
     - both
     - CI (sh .ci/run), 1,829 s, passed
     - as run 115
     - 0
     - as run 115
     - 0
     - 0
     - as run 115
     - as run 115
   * - 134
     - 8b27d7f and the change's scripts, working folder
     - rp_lane_eco
     - layout change developed on release 1.2's build: cone copied, 77 cells removed, repair inside the patch, incremental route; six failed attempts in record 12
     - +135.3 (global routes, flow, before padding)
     - 0
     - +41.6 (FF, flow)
     - 3 edges, then 0 with padding
     - 0
     - 3,532.7
     - 20,005
   * - 135
     - as 134, before padding
     - rp_lane_eco
     - whole sign-off run: every check but the record passes (no row yet); lane cycle 1 +150.2 ps at SS
     - +57.9
     - 0
     - +3.9
     - 0
     - 0
     - 3,532.7
     - 20,004
   * - 136
     - as 134, with padding
     - rp_lane_eco
     - drc draws with seeds 1 to 6, all PASS, and the window clips of seeds 7 to 14: seeds 1, 2, 3, 8 and 13 with the whole run's draw cover the 29 touched windows
     - not run
     - not run
     - not run
     - 0
     - 0
     - as 134
     - as 134
   * - 137
     - as 134
     - subiaco_rp_eco
     - frozen and goals checks: start as ``final.odb`` unreadable, as a copy of the DEF refused, as an OpenROAD database of release 1.2's DEF 25 of 25 items
     - not run
     - not run
     - not run
     - 0
     - not run
     - as run 115
     - as run 115
   * - 138
     - as 134
     - subiaco_rp
     - the top's constraint and exception checks alone, to time CI's longest step; under run 139's load its audit started 6 minutes in, no sooner than in CI; stopped
     - not read
     - not read
     - not read
     - 0
     - not run
     - as run 115
     - as run 115
   * - 139
     - 0a15ee0, clean clone; ac6bf58 and f9b935a pulled during release 1.2's top run, before any release 1.3 run
     - rp_lane
     - make signoff: release 1.2's lane, whole run, SIGNOFF PASS
     - +58.1
     - 0
     - +4.5
     - 0
     - 0
     - 3,522.2
     - 19,861
   * - 139
     - as above
     - subiaco_rp
     - make signoff: release 1.2's top, whole run, SIGNOFF PASS
     - +3.6
     - 0
     - +12.2
     - 0
     - 0
     - 10,503.6
     - 68,280
   * - 139
     - as above
     - rp_lane_eco
     - make signoff: release 1.3's lane, five seeded drc draws and the whole run, SIGNOFF PASS; 221 cells added, 77 removed, 0 moved, 484 nets rerouted
     - +58.2
     - 0
     - +4.2
     - 0
     - 0
     - 3,532.8
     - 20,005
   * - 139
     - as above
     - subiaco_rp_eco
     - make signoff: release 1.3's top, whole run, SIGNOFF PASS with its frozen table (nothing added, removed, moved or rerouted); every own script of both releases passes, status 0, 142 minutes; flat timing of release 1.3 +3.6 ps at SS, +7.4 ps hold at FF
     - +3.6
     - 0
     - +12.2
     - 0
     - 0
     - 10,503.6
     - 68,280
   * - 140
     - run 139's build, scripts/norm_key_timing.tcl
     - rp_lane_eco
     - static timing into the 64 normalized-key flip-flops with sign-off's parasitics
     - +85.0 (lane cycle 1, SS)
     - 0
     - +44.4 (FF), +112.8 (SS)
     - 0
     - 0
     - as run 139
     - as run 139
   * - 141
     - 39bfcd6, clean clone
     - both
     - CI (sh .ci/run, empty HOME) with release 1.3's layout steps, 1,880 s, passed
     - as run 139
     - 0
     - as run 139
     - 0
     - 0
     - as run 139
     - as run 139
   * - 142
     - 39bfcd6 (run 139's build)
     - both
     - make release: release 1.3's release runs, SIGNOFF PASS at both levels, 58 minutes
     - as run 139
     - 0
     - as run 139
     - as run 139
     - 0
     - as run 139
     - as run 139
   * - 143
     - 39bfcd6 (run 139's build)
     - both
     - make handoff of release 1.3: views, package and manifest (both whole runs PASS); the standalone constraints' port slacks equal sign-off's, 873 s
     - as run 139
     - 0
     - as run 139
     - as run 139
     - 0
     - as run 139
     - as run 139
   * - 144
     - 54815bd, clean clone
     - rp_lane
     - make signoff: whole run, SIGNOFF PASS (release 1.3's sources folded in, RTL before the mends)
     - +48.8
     - 0
     - +7.7
     - 4
     - 0
     - 3,592.9
     - 20,685
   * - 144
     - as above
     - subiaco_rp
     - make signoff: whole run, SIGNOFF FAIL on slack (tout_ready[1] to clockgate$_80/ENA) and drop (3.38% VDD, 3.04% VSS at the edge rails along the tuple pins)
     - -1.0
     - -0.002
     - +12.1
     - 2
     - 0
     - 10,443.1
     - 68,845
   * - 145
     - 44c9922's bench on ce7eaa1's RTL
     - both
     - sign-off design and bench: held_lane and axi fail at both configurations, the other ten runs pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 146
     - b80fc49 on run 144's layout
     - both
     - sign-off timing with scan_en timed in shift: from scan_en +1.40 ns (lane) and +1.80 ns (top) setup at SS, +62 and +111 ps hold at FF
     - as run 144
     - as run 144
     - as run 144
     - as run 144
     - as run 144
     - as run 144
     - as run 144
   * - 147
     - 657fab2, routed repair aim 30 ps
     - subiaco_rp
     - routed; sign-off slack and drop: drop 2.32% on VDD, fails
     - +4.1
     - 0
     - +12.0
     - 3
     - not read
     - not read
     - not read
   * - 148
     - 45e1ace, rails of the first 4 rows with a stack at every other column
     - subiaco_rp
     - routed; sign-off slack and drop: 2.01%
     - +15.0
     - 0
     - +12.7
     - 20
     - not read
     - not read
     - not read
   * - 149
     - 45e1ace, the same for the first 2 rows
     - subiaco_rp
     - routed; sign-off drop: 2.65% VDD, 2.81% VSS, fails
     - +24.4 (flow)
     - not read
     - not read
     - 8
     - not read
     - not read
     - not read
   * - 150
     - 45e1ace, the first 4 rows at every third column
     - subiaco_rp
     - routed
     - +24.2 (flow)
     - not read
     - not read
     - 22
     - not read
     - not read
     - not read
   * - 151
     - 44c9922, M3 ties in the first 4 rows instead of stacks
     - subiaco_rp
     - routed
     - +24.2 (flow)
     - not read
     - not read
     - 32
     - not read
     - not read
     - not read
   * - 152
     - 44c9922, run 149 and 30% density beside the south band's sparse middle
     - subiaco_rp
     - routed
     - -29.4 (flow)
     - not read
     - not read
     - 55
     - not read
     - not read
     - not read
   * - 153
     - 44c9922, that density limit alone
     - subiaco_rp
     - routed
     - -50.3 (flow)
     - not read
     - not read
     - 18
     - not read
     - not read
     - not read
   * - 154
     - 44c9922, rails of the first 3 rows with a stack at every other column
     - subiaco_rp
     - routed; sign-off slack and drop: 1.86%
     - +23.1
     - 0
     - +12.6
     - 2
     - 0
     - 10,512.5
     - 70,308
   * - 155
     - 0a3e16f, clean clone
     - rp_lane
     - make signoff: whole run, SIGNOFF PASS
     - +43.8
     - 0
     - +7.3
     - 0
     - 0
     - 3,519.2
     - 19,748
   * - 155
     - as above
     - subiaco_rp
     - make signoff: whole run, SIGNOFF PASS; own scripts pass, the top's overflow listed
     - +23.1
     - 0
     - +12.6
     - 2 (listed)
     - 0
     - 10,512.5
     - 70,308
   * - 156
     - 0a3e16f, run 155's build
     - both
     - make release: rp_lane and subiaco_rp SIGNOFF PASS, record within 2%, 56 minutes
     - as run 155
     - as run 155
     - as run 155
     - as run 155
     - as run 155
     - as run 155
     - as run 155
   * - 157
     - f5b822c (run 155's build)
     - both
     - make handoff: views, package, manifest (both whole runs PASS), pin tables equal to the committed ones, standalone constraints' port slacks equal sign-off's, 12 minutes
     - as run 155
     - as run 155
     - as run 155
     - as run 155
     - as run 155
     - as run 155
     - as run 155
   * - 158
     - 0a3e16f, clean clone, empty HOME
     - both
     - CI (make test) passed, 38.7 minutes beside make signoff
     - as run 155
     - as run 155
     - as run 155
     - 2 (listed)
     - 0
     - as run 155
     - as run 155
   * - 159
     - 3cd6110, clean clone, empty HOME
     - both
     - CI (make test) passed, 26.6 minutes, run alone
     - as run 155
     - as run 155
     - as run 155
     - 2 (listed)
     - 0
     - as run 155
     - as run 155

Records: :doc:`01_first_synthesis`, :doc:`02_first_placement`, :doc:`03_placement_closure`,
:doc:`04_first_mutants`, :doc:`05_first_route`, :doc:`06_first_full_pass`, :doc:`07_closure`,
:doc:`08_overflow`, :doc:`09_placement_read_back`, :doc:`10_outline_1_2`,
:doc:`11_release_1_3_function`,
:doc:`12_release_1_3_layout`, :doc:`13_release_1_4`.
