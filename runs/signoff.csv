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
ldl_lane_eco,bench_tones_per_kcycle,134
ldl_lane_eco,cell_area_um2,9859.08
ldl_lane_eco,core_area_um2,26839.3
ldl_lane_eco,die_area_um2,28358.2
ldl_lane_eco,eco_changes_pct,0.0344859
ldl_lane_eco,excepted_endpoints,0
ldl_lane_eco,exceptions,2
ldl_lane_eco,hold_slack_ns,0.010036
ldl_lane_eco,period_ns,1.017
ldl_lane_eco,power_mw,41.8916
ldl_lane_eco,setup_slack_ns,0.008531
ldl_lane_eco,synth_cells,56359
ldl_lane_eco,timed_endpoints,43928
ldl_lane_eco,wire_length_um,553140
ldl_top,bench_tones_per_kcycle,134
ldl_top,cell_area_um2,7008.71
ldl_top,core_area_um2,312436
ldl_top,die_area_um2,318288
ldl_top,excepted_endpoints,238
ldl_top,exceptions,12
ldl_top,hold_slack_ns,0.000886
ldl_top,max_delays_ns,11.05
ldl_top,period_ns,1.05
ldl_top,power_mw,349.554
ldl_top,setup_slack_ns,0.003204
ldl_top,synth_cells,27065
ldl_top,throughput_mtones_per_s,127.619
ldl_top,timed_endpoints,37975
ldl_top,wire_length_um,835799
ldl_top_eco,bench_tones_per_kcycle,134
ldl_top_eco,cell_area_um2,7008.05
ldl_top_eco,core_area_um2,312436
ldl_top_eco,die_area_um2,318288
ldl_top_eco,eco_changes_pct,0.581249
ldl_top_eco,excepted_endpoints,238
ldl_top_eco,exceptions,12
ldl_top_eco,hold_slack_ns,-0.002378
ldl_top_eco,max_delays_ns,11.017
ldl_top_eco,period_ns,1.017
ldl_top_eco,power_mw,23.0298
ldl_top_eco,setup_slack_ns,-0.028523
ldl_top_eco,synth_cells,27065
ldl_top_eco,throughput_mtones_per_s,131.76
ldl_top_eco,timed_endpoints,37975
ldl_top_eco,wire_length_um,835724
