source [file join [file dirname [info script]] load.tcl]
open_stage stitch

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# shared ties
# Every register without a reset has its reset input tied high, and the tie repair of the floorplan
# gives each load a cell of its own, 13,512 of them at d2294e5 (98,000 um2, 5% of the cell area), most
# in the hub. The loads of ties placed within one 30 um bin share a single tie, up to the kit's
# fanout limit of 8.
set block [ord::get_db_block]
set tie_bins [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
  lassign [$inst getLocation] x y
  dict lappend tie_bins "$master [expr {$x / 30000}] [expr {$y / 30000}]" $inst
}
set ties_removed 0
dict for {key ties} $tie_bins {
  set kept ""
  set kept_net ""
  set kept_loads 0
  foreach tie $ties {
    set net "NULL"
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$kept eq "" || $kept_loads + [llength $loads] > 8} {
      set kept $tie
      set kept_net $net
      set kept_loads [llength $loads]
      continue
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $kept_net
    }
    incr kept_loads [llength $loads]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr ties_removed
  }
}
puts "$ties_removed tie cells removed, their loads share a neighbour's"
estimate_parasitics -placement

# port buffers and electrical repair
# A net held constant by case analysis is never repaired, and the tree of test_mode to the SRAM
# wrappers and clock gates reached 4.1 ns of slew at b41e5dd. The case is lifted for this repair only,
# since a free test_mode opens scan-only reset paths that fail at the core period by 6 ns.
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports test_mode]

# setup repair with ideal clocks, ahead of the tree
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

# rebuffer chains look free until legalized, so they are removed, and a pass without buffering repairs the rest
detailed_placement
estimate_parasitics -placement
remove_rebuffer_chains
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -skip_buffering

detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the port, repair and timing buffers
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
save_stage place
