proc report_corners {stage} {
  global build_dir
  set path [file join $build_dir ${stage}_timing.txt]
  set report [open $path w]
  puts $report [format "%-7s %10s %12s %10s %12s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach scene {slow fast} {
    set setup_wns [sta::worst_slack -max -scene $scene]
    set setup_tns [sta::total_negative_slack -max -scene $scene]
    set hold_wns [sta::worst_slack -min -scene $scene]
    set hold_tns [sta::total_negative_slack -min -scene $scene]
    puts $report [format "%-7s %10.3f %12.3f %10.3f %12.3f" $scene $setup_wns $setup_tns $hold_wns $hold_tns]
    puts [format "%s %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $stage $scene $setup_wns $setup_tns $hold_wns $hold_tns]
  }
  puts $report ""
  close $report
  report_checks -path_delay max -scenes slow -format end -group_path_count 5 >> $path
  report_checks -path_delay min -scenes fast -format end -group_path_count 5 >> $path
  report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} >> $path
  report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} >> $path
}

# A hold miss of nanoseconds comes from a path timed between unrelated clock edges, and repair would
# fill the rows with delay cells. The stage stops so that the constraint is fixed instead.
proc require_plausible_hold {{limit 2.0}} {
  foreach scene {slow fast} {
    set worst [sta::worst_slack -min -scene $scene]
    if {$worst < -$limit} {
      report_checks -path_delay min -scenes $scene -format end -group_path_count 5
      error "hold slack $worst ns at $scene is beyond repair by delay cells"
    }
  }
}
