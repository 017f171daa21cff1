source [file join [file dirname [info script]] load.tcl]
open_stage stitch

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
estimate_parasitics -placement

# port buffers and electrical repair
buffer_ports -inputs -outputs
repair_design -max_wire_length $max_wire_length

# setup repair with ideal clocks, ahead of the tree
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

# stacked rebuffer chains on single-sink nets look free until legalized, so they are removed and repaired without buffering
detailed_placement
estimate_parasitics -placement
set chain {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *rebuffer* [$inst getName]]} continue
  foreach net [list [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]] {
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} continue
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other ne $inst && [string match *rebuffer* [$other getName]]} { lappend chain [$inst getName] }
    }
  }
}
set chain [lsort -unique $chain]
puts "removing [llength $chain] buffers of rebuffer chains"
if {[llength $chain] > 0} {
  remove_buffers {*}$chain
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -skip_last_gasp -skip_buffering
}

detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the port, repair and timing buffers
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
save_stage place
