source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] finish_report.tcl]
set ::clock_tree_built 1
open_stage route
set_thread_count [expr {[info exists ::env(BACKEND_THREADS)] ? $::env(BACKEND_THREADS) : $thread_count}]

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# parasitics of the routed wires, from the extraction session
foreach corner {slow fast} {
  read_spef -corner $corner [file join $build_dir eco_before_$corner.spef]
}
report_corners eco_before

# cells as they stand
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
# Routed detours around the macros leave small gates on wires of up to 0.35 pF, so slew and
# capacitance are repaired before setup.
repair_design -verbose
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 200 -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# New cells are legalized among the others. Any cell that is new, resized or moved loses the
# wires of its nets.
detailed_placement
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  }
}

# A net whose pins changed or moved is routed again from its guide.
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "eco: [llength $changed] new, resized or moved cells, $rerouted nets routed again"
global_route -end_incremental

proc route {} {
  global build_dir
  detailed_route \
    -output_drc [file join $build_dir eco_drc.rpt] \
    -droute_end_iter 64 \
    -verbose 1
}
route

# Rerouted long nets can break the antenna rule again.
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  route
  incr rounds
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file [file join $build_dir eco_antennas.txt]

save_stage eco
