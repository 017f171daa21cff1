name,figure,value
jd_top,bench_slot_cycles,73956
jd_top,bench_slot_cycles_reg,72844
jd_top,bench_traffic_end_ns,2.37924e+06
jd_top,bench_traffic_start_ns,838.3
jd_top,cell_area_um2,1.79679e+06
jd_top,core_area_um2,5.35744e+06
jd_top,die_area_um2,5.53536e+06
jd_top,excepted_endpoints,2156
jd_top,exceptions,11
jd_top,hold_slack_ns,0.020099
jd_top,max_delays_ns,145.174
jd_top,period_ns,7.518
jd_top,power_mw,131.035
jd_top,setup_slack_ns,0.031723
jd_top,synth_cells,97931
jd_top,timed_endpoints,68672
jd_top,wire_length_um,7.9005e+06
jd_top_eco,area_added_pct,0.33664
jd_top_eco,bench_slot_cycles,73956
jd_top_eco,bench_slot_cycles_reg,72844
jd_top_eco,bench_traffic_end_ns,2.37924e+06
jd_top_eco,bench_traffic_start_ns,838.3
jd_top_eco,cell_area_um2,1.79704e+06
jd_top_eco,core_area_um2,5.35744e+06
jd_top_eco,die_area_um2,5.53536e+06
jd_top_eco,excepted_endpoints,2156
jd_top_eco,exceptions,11
jd_top_eco,hold_slack_ns,0.027523
jd_top_eco,max_delays_ns,144.902
jd_top_eco,moved_pct,0.0142235
jd_top_eco,period_ns,7.246
jd_top_eco,power_mw,134.338
jd_top_eco,setup_slack_ns,0.085887
jd_top_eco,synth_cells,97931
jd_top_eco,timed_endpoints,68672
jd_top_eco,wire_length_um,7.9001e+06
