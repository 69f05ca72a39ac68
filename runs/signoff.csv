name,figure,value
rp_lane,bench_cycles,5517
rp_lane,bench_latency_cycles,20
rp_lane,bench_rebalance_cycles,572
rp_lane,bench_tuples_per_kcycle,8000
rp_lane,cell_area_um2,3614.67
rp_lane,core_area_um2,10018
rp_lane,die_area_um2,10547.1
rp_lane,excepted_endpoints,0
rp_lane,exceptions,2
rp_lane,hold_slack_ns,0.002277
rp_lane,period_ns,0.9009
rp_lane,power_mw,90.3784
rp_lane,setup_slack_ns,0.056595
rp_lane,synth_cells,14886
rp_lane,timed_endpoints,28716
rp_lane,wire_length_um,158914
