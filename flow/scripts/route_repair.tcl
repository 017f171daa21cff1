source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] finish_report.tcl]
set ::clock_tree_built 1
open_stage grt_antennas
set_thread_count [expr {[info exists ::env(BACKEND_THREADS)] ? $::env(BACKEND_THREADS) : $thread_count}]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# the global routes stored with the diodes, and the layers of the routing stage
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_global_routing_layer_adjustment Metal2 0.60
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
set_macro_extension 2
set congestion [file join $build_dir grt_congestion.rpt]
estimate_parasitics -global_routing
report_corners grt_loaded

# electrical and setup repair with the hold cells and diodes in place
# At b41e5dd the diodes and the reroutes of the antenna repair took setup from -0.13 to -1.32 ns on
# crossbar fanout trees, and this repair in a new session brought it back to zero.
# Setup is repaired to a margin, so that the 138 MHz rounds start closer to their period, which is
# 0.272 ns shorter.
set setup_margin 0.1
unset_case_analysis [get_ports test_mode]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 200 -skip_buffer_removal -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
report_corners grt_after_repair

# Hold is left to the post-route repair stage. Here its repair inserted nothing (RSZ-0064), and the
# legalization after it moved cells by up to 45 um in the hub, whose reroute overflowed (GRT-0116).

# antennas of the rerouted nets
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30
check_placement -verbose
check_antennas -report_file [file join $build_dir grt_antennas.txt]
global_connect

estimate_parasitics -global_routing
report_corners grt
report_design_area
save_stage grt
