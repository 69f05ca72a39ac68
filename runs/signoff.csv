name,figure,value
rp_lane,bench_cycles,5517
rp_lane,bench_latency_cycles,20
rp_lane,bench_rebalance_cycles,572
rp_lane,bench_tuples_per_kcycle,8000
rp_lane,cell_area_um2,3593.49
rp_lane,core_area_um2,10018
rp_lane,die_area_um2,10547.1
rp_lane,excepted_endpoints,0
rp_lane,exceptions,2
rp_lane,hold_slack_ns,0.003158
rp_lane,period_ns,0.9009
rp_lane,power_mw,90.3761
rp_lane,setup_slack_ns,0.066135
rp_lane,synth_cells,14886
rp_lane,timed_endpoints,28716
rp_lane,wire_length_um,160536
