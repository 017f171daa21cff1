name,figure,value
jd_top,bench_slot_cycles,68500
jd_top,bench_slot_cycles_reg,67564
jd_top,bench_traffic_end_ns,2.37477e+06
jd_top,bench_traffic_start_ns,838.3
jd_top,cell_area_um2,1.77196e+06
jd_top,core_area_um2,5.01049e+06
jd_top,die_area_um2,5.184e+06
jd_top,excepted_endpoints,2042
jd_top,exceptions,9
jd_top,hold_slack_ns,-0.078969
jd_top,max_delays_ns,47.518
jd_top,period_ns,7.518
jd_top,power_mw,136.696
jd_top,setup_slack_ns,-4.93679
jd_top,synth_cells,92471
jd_top,timed_endpoints,48194
jd_top,wire_length_um,7.68138e+06
