source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] extract_corners.tcl]
source [file join [file dirname [info script]] finish_report.tcl]
set ::clock_tree_built 1
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco"}]
set eco_sdc [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : "flow"}]
open_stage $eco_output $eco_sdc
set_thread_count [expr {[info exists ::env(BACKEND_THREADS)] ? $::env(BACKEND_THREADS) : $thread_count}]

write_corner_spefs ${eco_output}_after
foreach corner {slow fast} {
  read_spef -corner $corner [file join $build_dir ${eco_output}_after_$corner.spef]
}
report_corners ${eco_output}_after
report_check_types -max_slew -max_capacitance -max_fanout -violators >> [file join $build_dir ${eco_output}_after_timing.txt]
puts "electrical misses: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance, [sta::max_fanout_violation_count] fanout"
