source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] extract_corners.tcl]
source [file join [file dirname [info script]] finish_report.tcl]
set ::clock_tree_built 1
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco"}]
set eco_sdc [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : "flow"}]

# ECO_REPORT_SDC times the repaired database again under other constraints (a sign-off mode or the
# other period), on the parasitics that the first report extracted.
if {[info exists ::env(ECO_REPORT_SDC)]} {
  set report_sdc $::env(ECO_REPORT_SDC)
  set label ${eco_output}_after_[string map {. _} [file rootname [file tail $report_sdc]]]
  open_stage $eco_output $report_sdc
} else {
  set label ${eco_output}_after
  open_stage $eco_output $eco_sdc
}
set_thread_count [expr {[info exists ::env(BACKEND_THREADS)] ? $::env(BACKEND_THREADS) : $thread_count}]

if {![info exists ::env(ECO_REPORT_SDC)]} {
  write_corner_spefs ${eco_output}_after
}
foreach corner {slow fast} {
  read_spef -corner $corner [file join $build_dir ${eco_output}_after_$corner.spef]
}
report_corners $label
report_check_types -max_slew -max_capacitance -max_fanout -violators >> [file join $build_dir ${label}_timing.txt]
puts "electrical misses: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance, [sta::max_fanout_violation_count] fanout"
