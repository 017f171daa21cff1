source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] finish_report.tcl]
set ::clock_tree_built 1
open_stage grt_antennas
set_thread_count [expr {[info exists ::env(BACKEND_THREADS)] ? $::env(BACKEND_THREADS) : $thread_count}]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# the global routes stored with the diodes, and the layers of the routing stage
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_global_routing_layer_adjustment Metal2 0.60
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
set_macro_extension 2
set congestion [file join $build_dir grt_congestion.rpt]
estimate_parasitics -global_routing
report_corners grt_loaded

# electrical and setup repair with the hold cells and diodes in place
# At b41e5dd the diodes and the reroutes of the antenna repair took setup from -0.13 to -1.32 ns on
# crossbar fanout trees, and this repair in a new session brought it back to zero.
# Setup is repaired to a margin, so that the 138 MHz rounds start closer to their period, which is
# 0.272 ns shorter.
set setup_margin 0.1
unset_case_analysis [get_ports test_mode]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 200 -skip_buffer_removal -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
report_corners grt_after_repair

# Hold is left to the post-route repair stage. Here its repair inserted nothing (RSZ-0064), and the
# legalization after it moved cells by up to 45 um in the hub, whose reroute overflowed (GRT-0116).

# diodes at the SRAM inputs
# The SRAM views count only part of the macro's own wire and gate, so check_antennas passes nets
# into a macro that break the rule in the layout. Each net into an SRAM input gets a diode in front
# of the pin, just outside the macro's halo. They go in after the last repair before routing, so that
# no new buffer leaves one on the driver's side. Clock nets and tied pins get none.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_height [ord::microns_to_dbu 3.78]
set halo [ord::microns_to_dbu [expr {$macro_halo + 0.5}]]
set sram_diodes 0
global_route -start_incremental
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set guarded {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
    if {[string match *_CLK [[$iterm getMTerm] getName]]} continue
    if {[lsearch -exact $guarded $net] >= 0} continue
    lappend guarded $net
    set tied 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && [string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} { set tied 1 }
    }
    if {$tied} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "no shape for [$inst getName]/[[$iterm getMTerm] getName]" }
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - $halo - $diode_height}]
    } else {
      set y [expr {[$box yMax] + $halo}]
    }
    set diode [odb::dbInst_create $block $diode_master "sram_diode_[incr sram_diodes]"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
  }
}
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
puts "sram diodes $sram_diodes"

# antennas of the rerouted nets
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30
check_placement -verbose
check_antennas -report_file [file join $build_dir grt_antennas.txt]
global_connect

estimate_parasitics -global_routing
report_corners grt
report_design_area
save_stage grt
