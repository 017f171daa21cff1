source [file join [file dirname [info script]] load.tcl]
open_stage place func

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
estimate_parasitics -placement

set report [file join $build_dir place_timing.txt]
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -corner fast -digits 3 >> $report
