source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] finish_report.tcl]
set ::clock_tree_built 1
set mode $::env(FINAL_MODE)
set report_name [expr {[info exists ::env(FINAL_REPORT)] ? $::env(FINAL_REPORT) : "final_$mode"}]
open_stage final $mode
set_thread_count [expr {[info exists ::env(BACKEND_THREADS)] ? $::env(BACKEND_THREADS) : $thread_count}]

foreach corner {slow fast} {
  read_spef -corner $corner [file join $build_dir final_$corner.spef]
}
report_corners $report_name

set path [file join $build_dir ${report_name}_timing.txt]
report_parasitic_annotation >> $path

report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
report_clock_skew -setup >> $path
report_clock_skew -hold >> $path
report_design_area >> $path
write_sdc -no_timestamp [file join $build_dir $report_name.sdc]
