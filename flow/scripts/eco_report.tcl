source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] extract_corners.tcl]
source [file join [file dirname [info script]] finish_report.tcl]
set ::clock_tree_built 1
open_stage eco
set_thread_count [expr {[info exists ::env(BACKEND_THREADS)] ? $::env(BACKEND_THREADS) : $thread_count}]

write_corner_spefs eco_after
foreach corner {slow fast} {
  read_spef -corner $corner [file join $build_dir eco_after_$corner.spef]
}
report_corners eco_after
report_check_types -max_slew -max_capacitance -max_fanout -violators >> [file join $build_dir eco_after_timing.txt]
