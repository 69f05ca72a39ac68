name,figure,value
rp_lane,bench_cycles,5517
rp_lane,bench_latency_cycles,20
rp_lane,bench_rebalance_cycles,572
rp_lane,bench_tuples_per_kcycle,8000
rp_lane,cell_area_um2,3519.19
rp_lane,core_area_um2,10018
rp_lane,die_area_um2,10547.1
rp_lane,excepted_endpoints,0
rp_lane,exceptions,1
rp_lane,hold_slack_ns,0.007348
rp_lane,period_ns,0.9009
rp_lane,power_mw,90.0964
rp_lane,setup_slack_ns,0.043789
rp_lane,synth_cells,14862
rp_lane,timed_endpoints,35228
rp_lane,wire_length_um,163525
rp_lane_eco,bench_cycles,5517
rp_lane_eco,bench_latency_cycles,20
rp_lane_eco,bench_rebalance_cycles,572
rp_lane_eco,bench_tuples_per_kcycle,8000
rp_lane_eco,cell_area_um2,3532.76
rp_lane_eco,core_area_um2,10018
rp_lane_eco,die_area_um2,10547.1
rp_lane_eco,excepted_endpoints,0
rp_lane_eco,exceptions,2
rp_lane_eco,hold_slack_ns,0.004202
rp_lane_eco,period_ns,0.9009
rp_lane_eco,power_mw,90.1097
rp_lane_eco,setup_slack_ns,0.058202
rp_lane_eco,synth_cells,14928
rp_lane_eco,timed_endpoints,28716
rp_lane_eco,wire_length_um,165132
subiaco_rp,bench_cycles,5517
subiaco_rp,bench_latency_cycles,20
subiaco_rp,bench_rebalance_cycles,572
subiaco_rp,bench_tuples_per_kcycle,8000
subiaco_rp,cell_area_um2,10512.5
subiaco_rp,core_area_um2,143456
subiaco_rp,die_area_um2,149320
subiaco_rp,die_aspect,2
subiaco_rp,excepted_endpoints,152
subiaco_rp,exceptions,6
subiaco_rp,hold_slack_ns,0.012609
subiaco_rp,max_delays_ns,7.7027
subiaco_rp,period_ns,0.9009
subiaco_rp,power_mw,754.187
subiaco_rp,setup_slack_ns,0.023099
subiaco_rp,synth_cells,46762
subiaco_rp,timed_endpoints,80542
subiaco_rp,wire_length_um,1.07282e+06
subiaco_rp_eco,bench_cycles,5517
subiaco_rp_eco,bench_latency_cycles,20
subiaco_rp_eco,bench_rebalance_cycles,572
subiaco_rp_eco,bench_tuples_per_kcycle,8000
subiaco_rp_eco,cell_area_um2,10503.6
subiaco_rp_eco,core_area_um2,143456
subiaco_rp_eco,die_area_um2,149320
subiaco_rp_eco,die_aspect,2
subiaco_rp_eco,excepted_endpoints,152
subiaco_rp_eco,exceptions,7
subiaco_rp_eco,hold_slack_ns,0.012222
subiaco_rp_eco,max_delays_ns,7.7027
subiaco_rp_eco,period_ns,0.9009
subiaco_rp_eco,power_mw,754.228
subiaco_rp_eco,setup_slack_ns,0.003624
subiaco_rp_eco,synth_cells,46758
subiaco_rp_eco,timed_endpoints,65670
subiaco_rp_eco,wire_length_um,1.09529e+06
