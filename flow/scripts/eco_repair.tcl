source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] finish_report.tcl]
source [file join [file dirname [info script]] eco_place.tcl]
set ::clock_tree_built 1
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco"}]
set eco_sdc [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : "flow"}]
open_stage $eco_input $eco_sdc
set_thread_count [expr {[info exists ::env(BACKEND_THREADS)] ? $::env(BACKEND_THREADS) : $thread_count}]

# A later round can keep its own ECO settings in a file read after flow/settings.tcl.
if {[info exists ::env(ECO_SETTINGS)] && $::env(ECO_SETTINGS) ne ""} {
  source [file join $project_dir $::env(ECO_SETTINGS)]
}

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# parasitics of the routed wires, from the extraction session
# The resizer times the nets that it edits without wire (EST-0027). A placement estimate for them
# stops the next repair step once the cells are placed (EST-0104), so there is none.
foreach corner {slow fast} {
  read_spef -corner $corner [file join $build_dir ${eco_output}_before_$corner.spef]
}
report_corners ${eco_output}_before

# cells and connections as they stand
remove_fillers
set start [eco_start $block]
set start_pins [net_pins $block]

# diodes in front of the SRAM pins, each with the pin nearest to it
set sram_diodes {}
foreach inst [$block getInsts] {
  if {![string match sram_diode_* [$inst getName]]} continue
  set diode [$inst findITerm A]
  if {[$diode getNet] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set nearest ""
  foreach iterm [[$diode getNet] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $iterm
      set nearest_distance $distance
    }
  }
  if {$nearest ne ""} { lappend sram_diodes $diode $nearest }
}

# rebuffer chains of the global-route repair
# The repair after the diodes left chains of up to 35 buffers, and one of them set the worst path of
# d2294e5's global route. They are removed before the global router is started, since removing a
# buffer with its routes loaded crashed it, and their merged nets are routed again below.
set removed [remove_rebuffer_chains]

# repair, each step placed before the next
# Routed detours around the macros leave small gates on wires of up to 0.35 pF, so slew and
# capacitance are repaired before setup. The drivers are sized up first, on their routed wires; the
# resizer's own repair then buffers what sizing leaves, and times its new nets without wire.
# Rerouting the changed nets shifts their neighbours' wires too, so every driver within
# eco_electrical_share of a limit is sized, not only those over it. On trial K the sign-off run read
# u_cv4/u_mem/A_REN at 0.6068 ns against 0.5952 after the stage had read it at 0.5838 and passed it.
# Registers are sized in this step as well, with the wider eco_register_displacement, since the read
# registers beside the macros have few free sites.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set masters [cell_masters $block]
size_electrical_drivers $block 3 $dont_use $eco_electrical_share
set reverted [place_repair_step $block $masters "electrical sizing" $eco_register_displacement]
set masters [cell_masters $block]
buffer_unsizable_drivers $block sg13g2_buf_4 $dont_use $eco_electrical_share $reverted
lappend reverted {*}[place_repair_step $block $masters "drive buffers"]

# A round's settings may define eco_round_step, a change of its own that runs here, on the extracted
# wires, before the resizer's repairs.
if {[info procs eco_round_step] ne ""} {
  set masters [cell_masters $block]
  eco_round_step $block $dont_use
  lappend reverted {*}[place_repair_step $block $masters "round step"]
}

# The timer counts antenna diodes as loads and the sign-off tool does not, so on trial F the
# resizer read 20 nets over the fanout limit of 8 that have at most 8 loads without their diodes,
# and gave them sg13g2_buf_1 fanout buffers that drove up to 0.51 pF once routed. The limit is the
# library's, which set_max_fanout cannot loosen, so when no net has more than 8 loads without
# diodes, the diodes are taken off their nets for the repairs and put back after the last of them.
# A diode whose net a repair split goes back to the driver's side, and its net is routed again
# below. Put back right after the electrical repair, the first pin swap of the setup repair crashed
# the tool in the global router's net callback (round 1 on trial G, twice, on 7 and 3 threads).
# The repairs time the nets without the diodes' pin capacitance; the extraction after routing has it.
set over_fanout [nets_over_fanout $block 8]
puts "eco: $over_fanout nets over the fanout limit of 8 without their antenna diodes"
set diodes {}
if {$over_fanout == 0} {
  foreach inst [$block getInsts] {
    if {![string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend diodes $iterm [$iterm getNet]
        $iterm disconnect
      }
    }
  }
}
# The resizer sees no wire on the nets of its new buffers, so it picks the smallest one. On trial L
# an sg13g2_buf_1 of this repair drove 0.306 pF of routed scan-enable wire against its 0.3 pF.
set_dont_use sg13g2_buf_1
set masters [cell_masters $block]
repair_design -verbose
lappend reverted {*}[place_repair_step $block $masters "electrical repair"]
unset_dont_use sg13g2_buf_1

# setup, by sizing and pin swaps
# A resized cell that finds sites within eco_resize_displacement touches only its own nets and keeps
# their extracted wires. Each round repairs the worst endpoints only, with a bounded number of passes
# each, and leaves out the last-gasp phase, which otherwise resizes cells on every failing path.
# Buffering is left out because the resizer builds no buffer tree on the routed wires (RSZ-0075).
if {[info exists ::env(ECO_SETUP_ROUNDS)]} {
  set eco_setup_rounds $::env(ECO_SETUP_ROUNDS)
}
for {set round 1} {$round <= $eco_setup_rounds} {incr round} {
  set share [endpoint_share $eco_sizing_endpoints $eco_setup_margin]
  if {$share == 0} break
  set masters [cell_masters $block]
  repair_timing -setup -sequence "sizeup swap" -phases LEGACY -setup_margin $eco_setup_margin \
    -repair_tns $share -max_passes $eco_setup_passes -verbose
  set back [place_repair_step $block $masters "setup sizing $round"]
  lappend reverted {*}$back
  report_setup "setup sizing $round" $eco_setup_margin
}

# hold, after setup
# The flow constraints leave scan_en free, so the shift paths of the scan mode are repaired too.
# Hold repair leaves out the loads that are dont-touch, and stops (RSZ-3009) on a net that has no
# other, so the reverted cells are freed before it.
foreach inst $reverted { $inst setDoNotTouch 0 }
set masters [cell_masters $block]
repair_timing -hold -hold_margin 0.05 -verbose
set reverted [place_repair_step $block $masters "hold repair"]
foreach inst $reverted { $inst setDoNotTouch 0 }

# scan_en against the front-end clock
# The scan mode also times scan_en from the front-end clock, whose registers are clocked about 1 ns
# ahead of the core's, so its hold to the core's scan flip-flops is that much shorter than the flow
# constraints read. Delay cells go on the port's net, one at a time, until that hold meets the
# margin at both corners.
set scan_enable_margin 0.1
set offsets [dict create]
foreach corner {slow fast} {
  dict set offsets $corner [expr {[mean_clock_arrival core_clk $corner] - [mean_clock_arrival fe_clk $corner]}]
}
# The first cell takes every load of the port but its diode. Timing-driven placement leaves the port
# with more than one buffer, and cells behind one of them left the worst branch as it was.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set branch_pins {}
set anchor ""
foreach iterm [$scan_enable_net getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
  lappend branch_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  if {$anchor eq ""} { set anchor $inst }
}
lassign [$anchor getLocation] buffer_x buffer_y
set masters [cell_masters $block]
set delay_cells 0
while {[set hold [scan_enable_hold $offsets]] < $scan_enable_margin} {
  if {[incr delay_cells] > 8} { error "scan_en hold $hold ns after 8 delay cells" }
  set name scan_en_delay_$delay_cells
  set location [list [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $buffer_y]]
  if {$delay_cells == 1} {
    insert_buffer -load_pins $branch_pins -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name $name \
      -net_name ${name}_net -location $location
  } else {
    insert_buffer -net [$scan_enable_net getName] -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name $name \
      -net_name ${name}_net -location $location
  }
  # the tool appends a number to the names that it is given, so the new cell is found on the old net
  foreach iterm [$scan_enable_net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_dlygate4sd3_1"} {
      set scan_enable_net [[[$iterm getInst] findITerm X] getNet]
      break
    }
  }
}
puts [format "eco scan_en: %d delay cells, hold from the front-end clock %.3f ns" $delay_cells $hold]
place_repair_step $block $masters "scan_en delay"
foreach {iterm net} $diodes { $iterm connect $net }
puts "eco: [expr {[llength $diodes] / 2}] antenna diodes off their nets during the repair"

# A buffer that a repair put in front of an SRAM pin leaves the pin's diode on the driver's side, so
# each diode follows its pin onto the new net.
set followed 0
foreach {diode pin} $sram_diodes {
  if {[$diode getNet] eq [$pin getNet]} continue
  $diode disconnect
  $diode connect [$pin getNet]
  incr followed
}
puts "eco: $followed SRAM diodes moved onto the new net of their pin"
check_placement -verbose

# changes against the routed database
lassign [eco_changes $block $start] changed added resized moved largest
lassign [strip_changed_nets $block $start_pins $changed] old_guides rerouted unrouted
set instances [llength [$block getInsts]]
puts [format "eco: %d cells added, %d removed, %d resized, %d moved (%.2f%% of %d instances, largest %.2f um), %d nets routed again (%d of them new)" \
  $added $removed $resized $moved [expr {100.0 * $moved / $instances}] $instances [ord::dbu_to_microns $largest] $rerouted $unrouted]

# ECO_REPAIR_ONLY stops here, so that a setting can be judged by its change set before routing.
if {[info exists ::env(ECO_REPAIR_ONLY)]} {
  report_corners ${eco_output}_repaired
  exit
}
guide_stripped_nets $old_guides

# The repaired and placed database, with the guides of the nets to route, is saved with the stage's
# signature, so that a stopped route goes on without repairing again.
save_stage ${eco_output}_placed
file copy -force [file join $build_dir ${eco_output}.sig] [file join $build_dir ${eco_output}_placed.sig]
