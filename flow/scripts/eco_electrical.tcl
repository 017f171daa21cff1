source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_place.tcl]
set ::clock_tree_built 1
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco"}]
set eco_sdc [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : "flow"}]
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
open_stage $eco_output $eco_sdc
set_thread_count [expr {[info exists ::env(BACKEND_THREADS)] ? $::env(BACKEND_THREADS) : $thread_count}]

if {[info exists ::env(ECO_SETTINGS)] && $::env(ECO_SETTINGS) ne ""} {
  source [file join $project_dir $::env(ECO_SETTINGS)]
}
if {[info exists ::env(ECO_ELECTRICAL_PASSES)]} {
  set eco_electrical_passes $::env(ECO_ELECTRICAL_PASSES)
}

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# wires of the stage's last routing
foreach corner {slow fast} {
  read_spef -corner $corner [file join $build_dir ${eco_output}_after_$corner.spef]
}
set todo [file join $build_dir ${eco_output}_electrical.todo]
file delete -force $todo

# drivers within the share that can still be sized or buffered
set drivers {}
foreach inst [electrical_drivers $block $eco_electrical_share] {
  if {[[$inst getMaster] isSequential]} {
    if {[sizable_driver $inst] && [next_size [$inst getMaster] $dont_use] ne ""} { lappend drivers $inst }
  } elseif {![fixed_driver $inst]} {
    lappend drivers $inst
  }
}
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
set fanout [nets_over_fanout $block 8]
puts [format "eco electrical check %d: %d slew, %d capacitance, %d fanout misses, %d drivers within %.0f%% of a limit to size or buffer" \
  $pass $slew $capacitance $fanout [llength $drivers] [expr {100.0 * $eco_electrical_share}]]
foreach inst $drivers { puts "  [$inst getName] [[$inst getMaster] getName]" }

# The stage fails on a pin still over its limit. Fanout is counted without the antenna diodes, as
# the sign-off tool counts it.
proc finish_checks {pass misses} {
  if {$misses > 0} {
    report_check_types -max_slew -max_capacitance -violators -digits 4
    error "$misses electrical misses after $pass electrical checks"
  }
  exit
}
if {$pass > $eco_electrical_passes || [llength $drivers] == 0} {
  finish_checks $pass [expr {$slew + $capacitance + $fanout}]
}

# sizing, then a buffer beside what cannot be sized
remove_fillers
set start [eco_start $block]
set start_pins [net_pins $block]
set masters [cell_masters $block]
size_electrical_drivers $block 3 $dont_use $eco_electrical_share
set reverted [place_repair_step $block $masters "electrical pass $pass sizing" $eco_register_displacement]
set masters [cell_masters $block]
buffer_unsizable_drivers $block sg13g2_buf_4 $dont_use $eco_electrical_share $reverted
lappend reverted {*}[place_repair_step $block $masters "electrical pass $pass buffers"]
foreach inst $reverted { $inst setDoNotTouch 0 }
check_placement -verbose

lassign [eco_changes $block $start] changed added resized moved largest
lassign [strip_changed_nets $block $start_pins $changed] old_guides rerouted unrouted
puts [format "eco electrical pass %d: %d cells added, %d resized, %d moved (largest %.2f um), %d nets routed again (%d of them new)" \
  $pass $added $resized $moved [ord::dbu_to_microns $largest] $rerouted $unrouted]
if {[dict size $changed] == 0} {
  finish_checks $pass [expr {$slew + $capacitance + $fanout}]
}
guide_stripped_nets $old_guides

save_stage ${eco_output}_electrical
file copy -force [file join $build_dir ${eco_output}.sig] [file join $build_dir ${eco_output}_electrical.sig]
close [open $todo w]
