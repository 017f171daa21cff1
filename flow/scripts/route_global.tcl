source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] finish_report.tcl]
set ::clock_tree_built 1
open_stage cts
set_thread_count [expr {[info exists ::env(BACKEND_THREADS)] ? $::env(BACKEND_THREADS) : $thread_count}]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# port diodes
# The abstract view has no antenna values, so a long wire at the integrating level could break the
# rule at an input's gate without any check seeing it. Each input port gets a diode beside its first cell.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set sink ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set sink $iterm; break }
  }
  if {$sink eq ""} continue
  set name [string map {[ _ ] _} "port_diode_[$bterm getName]"]
  set diode [odb::dbInst_create $block $diode_master $name]
  [$diode findITerm A] connect $net
  lassign [[$sink getInst] getLocation] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}
detailed_placement
global_connect

# layers
# Metal2 carries the pin access of every cell and all SRAM pins, so it gets the largest reduction.
# Less held back there only moved the hub's overflow into detailed routing as Metal2 shorts. The
# hub's global overflow was vertical on Metal4 over the crossbar, while Metal4 and Metal5 stayed two
# thirds free across the die, so those keep no reserve. With the platform's 0.05 there, the router
# needed 49 extra iterations and 7% more wire than with none, and setup read 3.4 ns worse.
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_global_routing_layer_adjustment Metal2 0.60
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
set_macro_extension 2

set congestion [file join $build_dir grt_congestion.rpt]
pin_access
global_route -congestion_report_file $congestion -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
report_corners grt_before_repair
require_plausible_hold

# repair on global-route parasitics
# test_mode is freed for the electrical repair, as in placement
unset_case_analysis [get_ports test_mode]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports test_mode]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# setup, then hold, on global-route parasitics
# The pass count bounds the run, since an unbounded repair here once ran for over an hour. Buffers
# of the wire-length repair stay, and the new cells are legalized and routed before each report, since
# the figures taken ahead of that read 1.0 ns better than the end of the stage. Rebuffer chains stay,
# since remove_buffers on a routed estimate crashed the global router (GlobalRouter::removeNet).
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 1000 -skip_buffer_removal -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 200 -skip_buffering -skip_buffer_removal -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
report_corners grt_after_setup

repair_timing -hold -hold_margin 0.05 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
report_corners grt_after_hold

# antennas
# The diodes are placed and routed here, and the repair after them runs in a session of its own
# (route_repair.tcl), since in this one every repair after repair_antennas stops on EST-0104.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_corners grt_after_antennas
save_stage grt_antennas
