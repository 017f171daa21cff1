source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] finish_report.tcl]
open_stage place
set_thread_count [expr {[info exists ::env(BACKEND_THREADS)] ? $::env(BACKEND_THREADS) : $thread_count}]

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

# registers behind a net, through repair buffers
proc registers_after {net {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 4} { return $found }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst] && [[$iterm getMTerm] getName] in {D SCD}} {
      lappend found $inst
    } elseif {[is_buffer $inst]} {
      lappend found {*}[registers_after [[$inst findITerm X] getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}

proc register_before {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 5} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[is_register $inst]} { return $inst }
    if {![is_buffer $inst]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# A register behind a clock gate is traced back to the gate's clock input, because the macro must see
# every edge, writes included.
proc free_clock_net {register} {
  set leaf [[$register findITerm CLK] getNet]
  set net $leaf
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "GCLK"} { return [[$inst findITerm CLK] getNet] }
    if {![is_buffer $inst]} break
    set net [[$inst findITerm A] getNet]
  }
  return $leaf
}

proc clock_port_of {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc distance {inst iterm} {
  lassign [$inst getLocation] x y
  set box [$iterm getBBox]
  return [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
}

# macro clock pins
# The tree builder puts macros on a tree of their own, which clocks them well before their registers
# and costs hold buffers on every SRAM input. Their clock pins are taken off the net here and hung
# on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} continue
    set port [clock_port_of [$iterm getNet]]
    if {$port eq ""} continue
    lappend macro_clocks [list $inst $pin $port]
    $iterm disconnect
  }
}
puts "[llength $macro_clocks] macro clock pins taken off the tree"

# clock tree
# The kit's Liberty limits every pin to a fanout of 8, the clock nets too.
repair_clock_inverters
clock_tree_synthesis \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -sink_clustering_buffer sg13g2_buf_4 \
  -distance_between_buffers 200 \
  -repair_clock_nets \
  -apply_ndr none
report_cts -out_file [file join $build_dir cts_report.txt]

# registers on branch nets
# The tree builder leaves a few registers on a branch net of the tree, whose wire runs a millimetre to
# the next level's buffers (390 ps of clock slew at typical at 17 pins). Each such register moves to
# the nearest leaf below the same root, without passing a clock gate, that has room within 100 um.
# Registers with no such leaf get a new leaf buffer beside them, driven from the branch net. Registers
# and clock gates more than 150 um from a level or delay buffer that drives them directly are treated
# the same way.
proc buffer_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
set leaves_by_root [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  dict lappend leaves_by_root [[buffer_root [[$inst findITerm A] getNet]] getName] $inst
}
set moved_sinks 0
set new_leaves 0
set branch_leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set branch 0
  set driver [net_driver $net]
  set level_driver 0
  if {$driver ne ""} {
    set driver_name [[$driver getInst] getName]
    set level_driver [expr {([string match clkbuf_* $driver_name] || [string match *delaybuf_* $driver_name]) && ![string match clkbuf_leaf_* $driver_name]}]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} { set branch 1 }
  }
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {![is_register $inst] && [$inst findITerm GCLK] eq "NULL"} continue
    if {$branch || ($level_driver && [distance $inst $driver] > 150000)} { lappend registers $iterm }
  }
  if {$registers eq ""} continue
  set root [[buffer_root $net] getName]
  set leaves {}
  if {[dict exists $leaves_by_root $root]} { set leaves [dict get $leaves_by_root $root] }
  set left {}
  foreach iterm $registers {
    set nearby {}
    foreach leaf $leaves {
      lappend nearby [list [distance [$iterm getInst] [$leaf findITerm X]] $leaf]
    }
    set moved 0
    foreach entry [lsort -integer -index 0 $nearby] {
      if {[lindex $entry 0] > 100000} break
      set leaf_net [[[lindex $entry 1] findITerm X] getNet]
      if {[sink_count $leaf_net] >= 8} continue
      $iterm disconnect
      $iterm connect $leaf_net
      incr moved_sinks
      set moved 1
      break
    }
    if {!$moved} { lappend left [list [lindex [[$iterm getInst] getLocation] 0] $iterm] }
  }

  # Groups were once cut from this list in eights by x alone, and one new leaf of 0a65da5 drove three
  # front-end registers 650 um apart (224.66 ps of clock-pin slew at typical). A group now takes only
  # registers within 100 um of its first.
  set groups {}
  foreach entry [lsort -integer -index 0 $left] {
    set register [[lindex $entry 1] getInst]
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      if {[llength $group] >= 8} continue
      lassign [[[lindex $group 0 1] getInst] getLocation] first_x first_y
      lassign [$register getLocation] register_x register_y
      if {abs($register_x - $first_x) + abs($register_y - $first_y) > 100000} continue
      lset groups $index [linsert $group end $entry]
      set placed 1
      break
    }
    if {!$placed} { lappend groups [list $entry] }
  }
  foreach group $groups {
    set x 0
    set y 0
    foreach entry $group {
      lassign [[[lindex $entry 1] getInst] getLocation] register_x register_y
      incr x $register_x
      incr y $register_y
    }
    set name clkbuf_leaf_branch_$new_leaves
    set buffer [odb::dbInst_create $block $branch_leaf_master $name]
    set leaf_net [odb::dbNet_create $block clknet_leaf_branch_$new_leaves]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf_net
    foreach entry $group {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr new_leaves
  }
}
puts "$moved_sinks registers moved from branch nets to leaves, $new_leaves new leaves for the rest"

# clock gates onto the node that balances their branch
# The tree builder hangs a clock gate where its clustering puts it, often on a leaf, and the gate's
# own branch then comes on top of the whole tree. On 37b155e's placement lane 1's registers were
# clocked 1.35 ns after the ungated registers, and fr0, fr1 and cv0's read registers 0.8 ns after.
# Each gate whose registers arrive more than 0.15 ns from the mean of its clock's ungated registers
# moves to the buffer output of the ungated tree, within 600 um, whose arrival closes the gap. A gate
# more than 300 um from that node gets a buffer of its own beside it, since the bare wire gave the
# gate's clock pin 184 ps of slew at the slow corner.
proc gate_of {register} {
  set net [[$register findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "GCLK"} { return $inst }
    if {![is_buffer $inst]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc rise_arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc gate_branches {} {
  set block [ord::get_db_block]
  set branches [dict create]
  set free [dict create]
  foreach inst [$block getInsts] {
    if {![is_register $inst] || [[$inst findITerm CLK] getNet] eq "NULL"} continue
    set port [clock_port_of [[$inst findITerm CLK] getNet]]
    if {$port eq ""} continue
    set gate [gate_of $inst]
    if {$gate eq ""} {
      dict lappend free $port [rise_arrival $inst CLK]
    } else {
      dict lappend branches $gate [rise_arrival $inst CLK]
    }
  }
  return [list $free $branches]
}

# The gates' branches hang on long wires, which read 0.2 to 0.7 ns slower on the placement estimate
# than on global routes, whose layers carry the extraction's figures, so the gates are balanced on a
# global route with the layer reserves of the global-route stage.
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment Metal2 0.60
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
set_macro_extension 2
global_route -allow_congestion
estimate_parasitics -global_routing

set tree_nodes {}
foreach inst [$block getInsts] {
  if {![is_buffer $inst] || ![string match clkbuf* [$inst getName]] && ![string match *delaybuf_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  if {[net_driver [buffer_root $net]] ne ""} continue
  lappend tree_nodes $inst
}

set large_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set gate_buffers 0
set listing [open [file join $build_dir cts_gates.txt] w]
for {set pass 1} {$pass <= 5} {incr pass} {
  lassign [gate_branches] free branches
  set targets [dict create]
  dict for {port arrivals} $free { dict set targets $port [mean $arrivals] }
  set moved 0
  global_route -start_incremental
  dict for {gate arrivals} $branches {
    set port [clock_port_of [[$gate findITerm CLK] getNet]]
    set target [dict get $targets $port]
    set offset [expr {[mean $arrivals] - $target}]
    puts $listing [format "pass %d %-40s %5d registers, %+.3f ns from %s's ungated mean %.3f" \
      $pass [$gate getName] [llength $arrivals] $offset $port $target]
    if {abs($offset) <= 0.15 || $pass == 5} continue
    # a gate hung far from its node has a buffer of its own beside it, which moves in later passes
    set hook [$gate findITerm CLK]
    set hook_inst $gate
    set driver [net_driver [$hook getNet]]
    if {$driver ne "" && [string match clkbuf_gate_* [[$driver getInst] getName]]} {
      set hook_inst [$driver getInst]
      set hook [$hook_inst findITerm A]
    }
    set wanted [expr {[rise_arrival $hook_inst [[$hook getMTerm] getName]] - $offset}]
    set best ""
    set best_error 1e9
    foreach node $tree_nodes {
      if {$node eq $hook_inst} continue
      set net [[$node findITerm X] getNet]
      if {[clock_port_of $net] ne $port || [sink_count $net] >= 8} continue
      if {[distance $hook_inst [$node findITerm X]] > 600000} continue
      set error [expr {abs([rise_arrival $node X] - $wanted)}]
      if {$error < $best_error} {
        set best $node
        set best_error $error
      }
    }
    if {$best eq "" || $best_error >= abs($offset)} continue
    set node_net [[$best findITerm X] getNet]
    set far [expr {[distance $hook_inst [$best findITerm X]] > 300000}]
    $hook disconnect
    if {$far && $hook_inst eq $gate} {
      set name clkbuf_gate_$gate_buffers
      set buffer [odb::dbInst_create $block $large_buffer $name]
      set gate_net [odb::dbNet_create $block ${name}_net]
      $gate_net setSigType CLOCK
      [$buffer findITerm A] connect $node_net
      [$buffer findITerm X] connect $gate_net
      $hook connect $gate_net
      lassign [$gate getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr gate_buffers
    } else {
      $hook connect $node_net
    }
    puts $listing [format "  %s hung on %s, %.0f um away, expected error %.3f ns" [$hook_inst getName] [$best getName] \
      [expr {[distance $hook_inst [$best findITerm X]] / 1000.0}] $best_error]
    incr moved
  }
  global_route -end_incremental -allow_congestion
  if {$moved == 0} break
  estimate_parasitics -global_routing
}

# ungated registers far from their clock's mean
# The tree builder also hung a few ungated registers on the leaves of the tree that it built for the
# clock gates, which the gates' moves leave in place: on ba98894's routed database
# u_crossbar/halves[331] was clocked at 2.05 ns against its clock's ungated mean of 3.40 ns at the
# slow corner, and missed the port register skew of the scan mode (1.348 ns against 1.2). Each
# ungated register more than 0.4 ns from that mean moves to the leaf buffer of the same clock,
# within 150 um and with room, whose output arrives nearest the arrival that it needs.
lassign [gate_branches] free branches
set targets [dict create]
dict for {port arrivals} $free { dict set targets $port [mean $arrivals] }
set strays {}
foreach inst [$block getInsts] {
  if {![is_register $inst] || [[$inst findITerm CLK] getNet] eq "NULL" || [gate_of $inst] ne ""} continue
  set port [clock_port_of [[$inst findITerm CLK] getNet]]
  if {$port eq ""} continue
  set offset [expr {[rise_arrival $inst CLK] - [dict get $targets $port]}]
  if {abs($offset) > 0.4} { lappend strays [list $inst $port $offset] }
}
set leaf_nodes [lsearch -all -inline -glob [lmap node $tree_nodes {list [$node getName] $node}] {clkbuf_leaf_*}]
set stray_moves 0
global_route -start_incremental
foreach stray $strays {
  lassign $stray register port offset
  set clock_pin [$register findITerm CLK]
  set driver [net_driver [$clock_pin getNet]]
  set wire_delay 0.0
  if {$driver ne ""} {
    set wire_delay [expr {[rise_arrival $register CLK] - [rise_arrival [$driver getInst] [[$driver getMTerm] getName]]}]
  }
  set wanted [expr {[dict get $targets $port] - $wire_delay}]
  set best ""
  set best_error [expr {abs($offset)}]
  foreach entry $leaf_nodes {
    set node [lindex $entry 1]
    set net [[$node findITerm X] getNet]
    if {$net eq [$clock_pin getNet] || [sink_count $net] >= 8 || [clock_port_of $net] ne $port} continue
    if {[distance $register [$node findITerm X]] > 150000} continue
    set error [expr {abs([rise_arrival $node X] - $wanted)}]
    if {$error < $best_error} {
      set best $node
      set best_error $error
    }
  }
  puts -nonewline $listing [format "register %-50s %+.3f ns from %s's ungated mean" [$register getName] $offset $port]
  if {$best eq ""} {
    puts $listing ", no leaf within 150 um does better"
    continue
  }
  $clock_pin disconnect
  $clock_pin connect [[$best findITerm X] getNet]
  puts $listing [format ", hung on %s, expected error %.3f ns" [$best getName] $best_error]
  incr stray_moves
}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
puts "$stray_moves of [llength $strays] ungated registers more than 0.4 ns from their clock's mean moved to a leaf"

# tree and delay buffers left without loads
# The router stops on a buffer whose output has no guide (DRT-0222).
set removed 1
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst] || (![string match clkbuf* [$inst getName]] && ![string match *delaybuf_* [$inst getName]])} continue
    set net [[$inst findITerm X] getNet]
    set loads {}
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
      }
    }
    set dummies [lsearch -all -inline -glob [lmap load $loads {$load getName}] clkload*]
    if {[llength $dummies] < [llength $loads]} continue
    foreach load $loads { odb::dbInst_destroy $load }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
  }
  puts $listing "$removed tree buffers without loads removed"
}
close $listing

# macro clock pins onto the register tree
# Each pin gets a buffer of its own beside the macro, driven from the net that drives the leaf
# buffer of the registers that capture its read data (the address registers for a write-only port),
# so that the macro and those registers sit one buffer below the same node. Hung straight on a leaf,
# the macro pin's long wire slowed every register edge on that leaf (860 ps of slew). A full node
# passes the buffer to the leaf itself, and then to the nearest leaf of the same clock with room.
set tree_buffers {}
foreach inst [$block getInsts] {
  if {[is_buffer $inst] && [string match clkbuf* [$inst getName]]} { lappend tree_buffers $inst }
}
set macro_buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set listing [open [file join $build_dir cts_macro_clocks.txt] w]
foreach item $macro_clocks {
  lassign $item macro pin port
  set iterm [$macro findITerm $pin]
  set side [string index $pin 0]
  set capture {}
  foreach data [$macro getITerms] {
    if {[string match ${side}_DOUT* [[$data getMTerm] getName]]} {
      lappend capture {*}[registers_after [$data getNet]]
    }
  }
  if {$capture eq ""} {
    foreach address [$macro getITerms] {
      if {[string match ${side}_ADDR* [[$address getMTerm] getName]]} {
        set launch [register_before [$address getNet]]
        if {$launch ne ""} { lappend capture $launch }
      }
    }
  }
  if {$capture eq ""} { error "[$macro getName]/$pin: no register found for its clock" }

  set candidates {}
  set leaf [free_clock_net [lindex $capture 0]]
  set driver [net_driver $leaf]
  if {$driver ne "" && [is_buffer [$driver getInst]]} {
    lappend candidates [[[$driver getInst] findITerm A] getNet]
  }
  lappend candidates $leaf
  set nearby {}
  foreach buffer $tree_buffers {
    set net [[$buffer findITerm X] getNet]
    if {[clock_port_of $net] eq $port} { lappend nearby [list [distance $buffer $iterm] $net] }
  }
  foreach entry [lsort -real -index 0 $nearby] { lappend candidates [lindex $entry 1] }

  set chosen ""
  foreach net $candidates {
    if {[sink_count $net] < 8} { set chosen $net; break }
  }
  if {$chosen eq ""} { error "[$macro getName]/$pin: no node of $port with room" }

  set name [string map {/ _} "clkbuf_macro_[$macro getName]_$pin"]
  set buffer [odb::dbInst_create $block $macro_buffer_master $name]
  set macro_net [odb::dbNet_create $block ${name}_net]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $chosen
  [$buffer findITerm X] connect $macro_net
  $iterm connect $macro_net
  set pin_box [$iterm getBBox]
  set macro_box [$macro getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$macro getOrient] eq "MX"} {
    set y [expr {[$macro_box yMax] + round(($macro_halo + 1.0) * 1000)}]
  } else {
    set y [expr {[$macro_box yMin] - round(($macro_halo + 5.0) * 1000)}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts $listing "[$macro getName]/$pin buffer $name on [$chosen getName] sinks [sink_count $chosen] capture [[lindex $capture 0] getName]"
}
close $listing

# spread leaves
# A leaf of the small sink buffer whose sinks lie far apart (clock gates of the SRAM wrappers
# clustered with registers) reached 281 ps of clock slew at typical. Such a driver gets the
# largest buffer.
set large_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} continue
  if {[[[$driver getInst] getMaster] getName] ni {sg13g2_buf_4 sg13g2_buf_8}} continue
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] <= 100000} continue
  [$driver getInst] swapMaster $large_buffer
  incr upsized
}
puts "$upsized spread leaf drivers upsized"
detailed_placement

# The tree is built, so the SDC is read again: clocks become propagated and the port budgets count
# from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc [file join $project_dir constraints jd_top.flow.sdc]
estimate_parasitics -placement

# nets stretched by the tree
# The tree builder moves each clock gate to the root of its own branch, up to 1.1 mm from the logic
# that drives its enable, and a nand4_1 was left driving 0.26 pF there with 4.7 ns of slew.
repair_design -max_wire_length $max_wire_length
detailed_placement
estimate_parasitics -placement
report_corners cts_tree
require_plausible_hold

# timing repair, both corners
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement
if {[remove_rebuffer_chains] > 0} {
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffering -verbose
}
report_corners cts_after_setup

# hold on a global route
# The gates are balanced on global routes, and the placement estimate reads their long branch wires
# 0.2 to 0.7 ns slower, so a hold repair on it padded the paths into the gated lanes: on the read
# registers' placement of 37b155e the lanes' registers read 0.4 to 0.5 ns after the crossbar's, and
# the stage added 1,836 hold cells against 1,414 on ba98894's.
global_route -allow_congestion
estimate_parasitics -global_routing
report_corners cts_routed
set before_hold [dict create]
foreach inst [$block getInsts] { dict set before_hold [$inst getName] 1 }
repair_timing -hold -hold_margin 0.05 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

# hold cells in front of SRAM inputs
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} { incr added }
}
set on_sram [dict create]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    for {set depth 0} {$depth < 20} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq ""} break
      set cell [$driver getInst]
      if {[dict exists $before_hold [$cell getName]]} break
      dict set on_sram [$cell getName] 1
      set input ""
      foreach candidate [$cell getITerms] {
        if {[$candidate isInputSignal]} { set input $candidate }
      }
      if {$input eq ""} break
      set net [$input getNet]
    }
  }
}
set on_sram [dict size $on_sram]
puts "hold cells added $added, of them on SRAM inputs $on_sram"

global_connect
check_placement -verbose
report_corners cts

# read data of each SRAM, from the wrapper's register to its functional capture, at the slow corner
set figures [open [file join $build_dir cts_sram.txt] w]
puts $figures "hold cells added $added, of them on SRAM inputs $on_sram"
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set registers {}
  foreach data [$macro getITerms] {
    if {[string match *_DOUT* [[$data getMTerm] getName]]} {
      foreach register [registers_after [$data getNet]] { lappend registers [get_cells [$register getName]] }
    }
  }
  if {$registers eq ""} continue
  # shift paths are left out, because scan_en is free in the flow's constraints
  set path ""
  foreach candidate [find_timing_paths -from $registers -path_delay max -scenes slow -sort_by_slack -group_path_count 200 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $candidate endpoint]]
    if {![string match */SCD $endpoint] && ![string match scan_out* $endpoint]} { set path $candidate; break }
  }
  if {$path eq ""} continue
  puts $figures [format "%-14s read register to capture, slow setup slack %.3f ns, endpoint %s" \
    [$macro getName] [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $figures

# tree by clock: levels from the port to each sink, buffers and gates, latency and skew at the slow corner
proc tree_depth {iterm} {
  set net [$iterm getNet]
  set levels 0
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} break
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    incr levels
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $levels
}
set tree [open [file join $build_dir cts_clocks.txt] w]
foreach clock {core_clk fe_clk} {
  set deepest 0
  set shallowest 99
  set sinks 0
  set stages [dict create]
  foreach inst [$block getInsts] {
    set clock_pins {}
    if {[is_register $inst]} {
      lappend clock_pins [$inst findITerm CLK]
    } elseif {[[$inst getMaster] isBlock]} {
      foreach name {A_CLK B_CLK} {
        set candidate [$inst findITerm $name]
        if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} { lappend clock_pins $candidate }
      }
    }
    foreach clock_pin $clock_pins {
      if {[clock_port_of [$clock_pin getNet]] ne $clock} continue
      set levels [tree_depth $clock_pin]
      set deepest [expr {max($deepest, $levels)}]
      set shallowest [expr {min($shallowest, $levels)}]
      incr sinks
      set net [$clock_pin getNet]
      for {set depth 0} {$depth < 40} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set stage [$driver getInst]
        dict set stages [$stage getName] [[$stage getMaster] getName]
        set input [$stage findITerm A]
        if {$input eq "NULL"} { set input [$stage findITerm CLK] }
        if {$input eq "NULL"} break
        set net [$input getNet]
      }
    }
  }
  set buffers 0
  set gates 0
  dict for {name master} $stages {
    if {[string match sg13g2_buf_* $master]} { incr buffers } else { incr gates }
  }
  puts $tree [format "%s: %d sinks, %d to %d levels, %d buffers, %d gates and inverters" $clock $sinks $shallowest $deepest $buffers $gates]
}

# registers of each unit behind a clock gate
set unit_registers [dict create]
set unit_gated [dict create]
set unit_arrivals [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set path [split [$inst getName] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "jd_top"}]
  set behind 0
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    if {[[$driver getMTerm] getName] eq "GCLK"} { set behind 1; break }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  dict incr unit_registers $unit
  dict incr unit_gated $unit $behind
  dict lappend unit_arrivals $unit [rise_arrival $inst CLK]
}
dict for {unit total} $unit_registers {
  set behind [dict get $unit_gated $unit]
  set arrivals [dict get $unit_arrivals $unit]
  puts $tree [format "%-22s %6d registers, %6d behind a clock gate (%3.0f%%), slow arrival %.3f to %.3f ns, mean %.3f" \
    $unit $total $behind [expr {100.0 * $behind / $total}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
}
close $tree
report_clock_skew -setup -scenes slow >> [file join $build_dir cts_clocks.txt]
report_clock_latency -scenes slow >> [file join $build_dir cts_clocks.txt]

save_stage cts
