name,figure,value
jd_top,bench_slot_cycles,73956
jd_top,bench_slot_cycles_reg,72844
jd_top,bench_traffic_end_ns,2.37924e+06
jd_top,bench_traffic_start_ns,838.3
jd_top,cell_area_um2,1.7911e+06
jd_top,core_area_um2,5.35744e+06
jd_top,die_area_um2,5.53536e+06
jd_top,excepted_endpoints,2130
jd_top,exceptions,11
jd_top,hold_slack_ns,0.021743
jd_top,max_delays_ns,145.174
jd_top,period_ns,7.518
jd_top,power_mw,126.649
jd_top,setup_slack_ns,-0.648645
jd_top,synth_cells,97973
jd_top,timed_endpoints,68637
jd_top,wire_length_um,7.87107e+06
