source [file join [file dirname [info script]] load.tcl]
set stage $::env(CORRELATE_STAGE)

# The placement is timed with ideal clocks, as its own report is.
if {$stage ne "place"} { set ::clock_tree_built 1 }
open_stage $stage func
set_thread_count [expr {[info exists ::env(BACKEND_THREADS)] ? $::env(BACKEND_THREADS) : $thread_count}]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

set wire_rc [file join $flow_dir scripts wire_rc.tcl]
if {[info exists ::env(WIRE_RC)]} {
  set wire_rc $::env(WIRE_RC)
  source $wire_rc
}
set label [file rootname [file tail $wire_rc]]

if {$stage eq "place"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

set report [open [file join $build_dir correlate_${stage}_$label.txt] w]
puts $report "wire figures: $wire_rc"
puts $report [format "%-6s slow setup wns %7.3f tns %9.1f, fast hold wns %7.3f tns %8.3f" $stage \
  [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
  [sta::worst_slack -min -scene fast] [sta::total_negative_slack -min -scene fast]]
puts $report ""
close $report
report_checks -path_delay max -scenes slow -fields {capacitance slew fanout} -digits 3 >> [file join $build_dir correlate_${stage}_$label.txt]
