name,figure,value
ldl_lane,bench_tones_per_kcycle,127
ldl_lane,cell_area_um2,8607.35
ldl_lane,core_area_um2,26839.3
ldl_lane,die_area_um2,28358.2
ldl_lane,excepted_endpoints,0
ldl_lane,exceptions,2
ldl_lane,hold_slack_ns,0.001156
ldl_lane,period_ns,1.05
ldl_lane,power_mw,38.9001
ldl_lane,setup_slack_ns,0.014001
ldl_lane,synth_cells,51824
ldl_lane,timed_endpoints,40118
ldl_lane,wire_length_um,459898
