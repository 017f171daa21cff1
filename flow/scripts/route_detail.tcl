source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage grt
set_thread_count [expr {[info exists ::env(BACKEND_THREADS)] ? $::env(BACKEND_THREADS) : $thread_count}]

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# routing and the antennas that it leaves
set drc_report [file join $build_dir route_drc.rpt]
set rounds [route_with_antennas $drc_report]
check_antennas -report_file [file join $build_dir route_antennas.txt]

# fill, without decap cells, which break M1.b next to some cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

puts "router markers [router_markers $drc_report], antenna rounds $rounds"

save_stage route
