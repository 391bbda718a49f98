name,figure,value
ldl_lane,bench_tones_per_kcycle,134
ldl_lane,cell_area_um2,9859.08
ldl_lane,core_area_um2,26839.3
ldl_lane,die_area_um2,28358.2
ldl_lane,excepted_endpoints,0
ldl_lane,exceptions,2
ldl_lane,hold_slack_ns,0.010036
ldl_lane,period_ns,1.05
ldl_lane,power_mw,40.9062
ldl_lane,setup_slack_ns,0.00466
ldl_lane,synth_cells,56359
ldl_lane,timed_endpoints,43928
ldl_lane,wire_length_um,553140
ldl_lane_eco,bench_tones_per_kcycle,126
ldl_lane_eco,cell_area_um2,8917.59
ldl_lane_eco,core_area_um2,26839.3
ldl_lane_eco,die_area_um2,28358.2
ldl_lane_eco,eco_changes_pct,0.00501798
ldl_lane_eco,excepted_endpoints,0
ldl_lane_eco,exceptions,2
ldl_lane_eco,hold_slack_ns,0.002472
ldl_lane_eco,period_ns,1.017
ldl_lane_eco,power_mw,39.6615
ldl_lane_eco,setup_slack_ns,0.011644
ldl_lane_eco,synth_cells,51824
ldl_lane_eco,timed_endpoints,40118
ldl_lane_eco,wire_length_um,461300
ldl_top,bench_tones_per_kcycle,126
ldl_top,cell_area_um2,6984.08
ldl_top,core_area_um2,312436
ldl_top,die_area_um2,318288
ldl_top,excepted_endpoints,238
ldl_top,exceptions,12
ldl_top,hold_slack_ns,0.001903
ldl_top,max_delays_ns,11.05
ldl_top,period_ns,1.05
ldl_top,power_mw,332.019
ldl_top,setup_slack_ns,0.001405
ldl_top,synth_cells,27202
ldl_top,throughput_mtones_per_s,120
ldl_top,timed_endpoints,37963
ldl_top,wire_length_um,841483
