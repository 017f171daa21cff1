source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage grt
set_thread_count [expr {[info exists ::env(BACKEND_THREADS)] ? $::env(BACKEND_THREADS) : $thread_count}]

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

proc route {} {
  global build_dir
  detailed_route \
    -output_drc [file join $build_dir route_drc.rpt] \
    -droute_end_iter 64 \
    -verbose 1
}

route

# antennas left by the router
# Each repair reroutes the nets that got a diode, so the loop ends after three rounds.
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  route
  incr rounds
}
check_antennas -report_file [file join $build_dir route_antennas.txt]

# fill, without decap cells, which break M1.b next to some cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

set markers 0
if {[file exists [file join $build_dir route_drc.rpt]]} {
  set report [open [file join $build_dir route_drc.rpt]]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
  }
  close $report
}
puts "router markers $markers, antenna rounds $rounds"

save_stage route
