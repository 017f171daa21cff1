# The cells of a repair round are placed one at a time in the nearest free run of sites, with every
# other cell held where it stands. detailed_placement would also shift unchanged neighbours, and in
# the full rows of the hub one resized cell then moves a whole chain of them.

# occupied spans of every row, keyed by the row's lower edge
proc row_occupancy {block skip} {
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [$row getOrigin] origin_x
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] $origin_x [$row getSpacing] [$row getOrient] [$box yMax]]
  }
  set used [dict create]
  dict for {y rows} $segments { dict set used $y {} }

  set obstacles {}
  foreach inst [$block getInsts] {
    if {[dict exists $skip $inst] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] && [dict exists $used [$box yMin]]} {
      dict lappend used [$box yMin] [list [$box xMin] [$box xMax]]
    } else {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  dict for {y rows} $segments {
    set top [lindex $rows 0 5]
    set spans [dict get $used $y]
    foreach obstacle $obstacles {
      lassign $obstacle xl yl xh yh
      if {$yl < $top && $yh > $y} { lappend spans [list $xl $xh] }
    }
    dict set used $y [lsort -integer -index 0 $spans]
  }
  return [list $segments $used]
}

# nearest legal origin for a cell of the given width within a Manhattan distance, or {}
proc nearest_site {occupancy x y width limit} {
  lassign $occupancy segments used
  set best {}
  set best_cost [expr {$limit + 1}]
  set order {}
  foreach row_y [dict keys $segments] {
    set dy [expr {abs($row_y - $y)}]
    if {$dy < $best_cost} { lappend order [list $dy $row_y] }
  }
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry dy row_y
    if {$dy >= $best_cost} break
    set spans [dict get $used $row_y]
    foreach segment [dict get $segments $row_y] {
      lassign $segment seg_low seg_high origin_x pitch orient
      set low $seg_low
      foreach span [concat $spans [list [list $seg_high $seg_high]]] {
        lassign $span span_low span_high
        if {$span_high <= $low} continue
        set high [expr {min($span_low, $seg_high)}]
        if {$high - $low >= $width} {
          set want [expr {min(max($x, $low), $high - $width)}]
          set candidate [expr {$origin_x + round(double($want - $origin_x) / $pitch) * $pitch}]
          if {$candidate < $low} { incr candidate $pitch }
          if {$candidate + $width > $high} { incr candidate -$pitch }
          set cost [expr {abs($candidate - $x) + $dy}]
          if {$candidate >= $low && $candidate + $width <= $high && $cost < $best_cost} {
            set best_cost $cost
            set best [list $candidate $row_y $orient]
          }
        }
        set low [expr {max($low, $span_high)}]
        if {$low >= $seg_high} break
      }
    }
  }
  return $best
}

proc occupy {occupancy_name row_y low high} {
  upvar $occupancy_name occupancy
  set used [lindex $occupancy 1]
  set spans [dict get $used $row_y]
  lappend spans [list $low $high]
  dict set used $row_y [lsort -integer -index 0 $spans]
  lset occupancy 1 $used
}

proc release {occupancy_name row_y low high} {
  upvar $occupancy_name occupancy
  set used [lindex $occupancy 1]
  set spans [dict get $used $row_y]
  set index [lsearch -exact $spans [list $low $high]]
  dict set used $row_y [lreplace $spans $index $index]
  lset occupancy 1 $used
}

# Places the resized and new cells of one round near where the resizer left them. A resized cell
# keeps its old footprint reserved until its turn, and one that finds no site within resize_limit
# (register_limit for a register, where given) goes back to its old master in place. A new cell must
# find one within new_limit. Returns the reverted cells and the largest displacement, in dbu.
proc place_eco_cells {block resized old_masters new resize_limit new_limit {register_limit ""}} {
  set fits [dict create R0 {R0 MY} MX {MX R180}]
  set skip [dict create]
  foreach inst [concat $resized $new] { dict set skip $inst 1 }
  set occupancy [row_occupancy $block $skip]
  foreach inst $resized {
    lassign [$inst getLocation] x y
    occupy occupancy $y $x [expr {$x + [[dict get $old_masters $inst] getWidth]}]
  }

  set reverted {}
  set largest 0
  foreach inst [concat $resized $new] {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    if {[dict exists $old_masters $inst]} {
      set old_width [[dict get $old_masters $inst] getWidth]
      release occupancy $y $x [expr {$x + $old_width}]
      set limit $resize_limit
      if {$register_limit ne "" && [[$inst getMaster] isSequential]} { set limit $register_limit }
      set site [nearest_site $occupancy $x $y $width $limit]
      if {$site eq ""} {
        $inst swapMaster [dict get $old_masters $inst]
        occupy occupancy $y $x [expr {$x + $old_width}]
        lappend reverted $inst
        continue
      }
    } else {
      set site [nearest_site $occupancy $x $y $width $new_limit]
      if {$site eq ""} {
        error "no free site within [ord::dbu_to_microns $new_limit] um of [$inst getName]"
      }
    }
    lassign $site new_x new_y orient
    if {[$inst getOrient] ni [dict get $fits $orient]} {
      $inst setOrient $orient
    }
    $inst setLocation $new_x $new_y
    $inst setPlacementStatus PLACED
    occupy occupancy $new_y $new_x [expr {$new_x + $width}]
    set largest [expr {max($largest, abs($new_x - $x) + abs($new_y - $y))}]
  }
  return [list $reverted $largest]
}

proc cell_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] { dict set masters [$inst getName] [$inst getMaster] }
  return $masters
}

# Places what a repair step changed since the masters were taken. A reverted cell is kept from
# later steps as dont-touch, so that they look for other fixes. Returns the reverted cells.
proc place_repair_step {block masters step {register_displacement ""}} {
  global eco_resize_displacement eco_new_displacement
  set new {}
  set resized {}
  set old_masters [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend new $inst
    } elseif {[dict get $masters $name] ne [$inst getMaster]} {
      lappend resized $inst
      dict set old_masters $inst [dict get $masters $name]
    }
  }
  set register_limit ""
  if {$register_displacement ne ""} { set register_limit [ord::microns_to_dbu $register_displacement] }
  lassign [place_eco_cells $block $resized $old_masters $new \
    [ord::microns_to_dbu $eco_resize_displacement] [ord::microns_to_dbu $eco_new_displacement] $register_limit] reverted largest
  foreach inst $reverted { $inst setDoNotTouch 1 }
  set nets [dict create]
  foreach inst [concat $resized $new] {
    if {$inst in $reverted} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets $net 1 }
    }
  }
  puts [format "eco %s: %d new, %d resized, %d back to the old size, largest displacement %.2f um, %d nets on changed cells" \
    $step [llength $new] [llength $resized] [llength $reverted] [ord::dbu_to_microns $largest] [dict size $nets]]
  return $reverted
}

# the pins of every signal net, to find the nets that a round rewired
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] { lappend names [$iterm getName] }
    foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# endpoints whose setup slack is below the margin
proc endpoints_below {margin} {
  if {$margin <= 0} { return [sta::endpoint_violation_count max] }
  return [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]]
}

# the -repair_tns share that covers the given number of worst endpoints below the margin, or 0 when
# none is
proc endpoint_share {endpoints margin} {
  set failing [endpoints_below $margin]
  if {$failing == 0 || $endpoints == 0} { return 0 }
  return [expr {min(100.0, 100.0 * $endpoints / $failing)}]
}

proc report_setup {step margin} {
  puts [format "eco %s: setup wns %.3f tns %.1f, %d failing endpoints, %d below the margin of %.3f ns" $step \
    [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
    [sta::endpoint_violation_count max] [endpoints_below $margin] $margin]
}

# worst hold from scan_en as the scan mode reads it from the front-end clock: the flow's slack from the
# core clock less the difference of the two mean clock arrivals at each corner
proc scan_enable_hold {offsets} {
  set worst ""
  dict for {corner offset} $offsets {
    set path [find_timing_paths -from [get_ports scan_en] -path_delay min -sort_by_slack -group_path_count 1 -scenes $corner]
    set slack [expr {[get_property $path slack] - $offset}]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Loads of a net without the antenna diodes. The sign-off tool counts the fanout limit of 8 without
# them, while the timer counts them, so a routed net that got diodes reads over the limit in the flow.
proc real_fanout {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr loads
    }
  }
  return $loads
}

proc nets_over_fanout {block limit} {
  set over 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[real_fanout $net] > $limit} { incr over }
  }
  return $over
}

# an instance by the name that the timer prints
# The timer prints bus brackets bare and the database keeps them escaped (u_vc0/rdata\[35\]$_DFF_P_).
proc find_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# the next larger size of a cell of the same function, or "" when there is none
# Sizes are the number after the last underscore of the kit's names (sg13g2_buf_1, _2, _4 ...).
proc next_size {master dont_use} {
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family size]} { return "" }
  set best ""
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {![regexp {^(.*)_([0-9]+)$} [$candidate getName] -> other other_size]} continue
      if {$other ne $family || $other_size <= $size || [$candidate getName] in $dont_use} continue
      if {$best eq "" || $other_size < $best_size} {
        set best $candidate
        set best_size $other_size
      }
    }
  }
  return $best
}

# Driver instances of the pins whose slew or capacitance on the loaded parasitics is over the given
# share of the pin's limit, by default over the limit itself. The check orders pins by slack, not by
# its share of the limit, so for a share every pin is listed.
proc electrical_drivers {block {share 1.0}} {
  set count 2000000
  sta::redirect_string_begin
  if {$share >= 1.0} {
    report_check_types -max_slew -max_capacitance -violators -digits 4 -no_line_splits
  } else {
    report_check_types -max_slew -max_capacitance -max_count $count -digits 4 -no_line_splits
  }
  set text [sta::redirect_string_end]
  set pins {}
  set listed [dict create slew 0 capacitance 0]
  set check ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance)$} [string trim $line] -> check]} continue
    if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\((VIOLATED|MET)\)} $line -> pin limit value slack]} continue
    dict incr listed $check
    if {$value > $share * $limit} { lappend pins $pin }
  }
  if {$share < 1.0} {
    dict for {check lines} $listed {
      if {$lines == 0 || $lines >= $count} { error "the $check check listed $lines pins" }
    }
  }

  set drivers [dict create]
  foreach pin $pins {
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} continue
    set inst [find_instance $block $inst_name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } else {
      set driver [driver_of $iterm]
    }
    # a port or a macro's output is not sized here
    if {$driver eq "" || [string match port:* $driver] || [[$driver getMaster] isBlock]} continue
    dict set drivers $driver 1
  }
  return [dict keys $drivers]
}

# drivers that the timer may not change: clock tree cells and dont-touch instances
proc fixed_driver {inst} {
  if {[$inst isDoNotTouch]} { return 1 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# A register may be sized on its data output, which leaves its clock pin and its place in the tree
# as they are. Any other cell with a pin on a clock net belongs to the tree.
proc sizable_driver {inst} {
  if {![[$inst getMaster] isSequential]} { return [expr {![fixed_driver $inst]}] }
  if {[$inst isDoNotTouch]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

# Puts a buffer beside every driver that still comes within the share of a slew or capacitance
# limit and has no larger size, so that the buffer drives the routed wire and the gate only the
# short net to it. On trial G the last slew misses were an sg13g2_nand4_1 driving about 0.15 pF of
# wire to a buffer of the flow's wire-length repair at its far end. A gate that the sizing step put
# back to its old size for lack of a site is buffered too. Registers get no buffer, which would cost
# their fast hold. Returns the number of buffers.
proc buffer_unsizable_drivers {block buffer dont_use {share 1.0} {reverted {}}} {
  set count 0
  foreach inst [electrical_drivers $block $share] {
    if {[[$inst getMaster] isSequential]} continue
    if {$inst ni $reverted && ([fixed_driver $inst] || [next_size [$inst getMaster] $dont_use] ne "")} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
    }
    if {$output eq ""} continue
    incr count
    lassign [$inst getLocation] x y
    # the resizer inserts no buffer after a dont-touch driver (RSZ-3003), which a reverted gate is
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    insert_buffer -net [[$output getNet] getName] -buffer_cell $buffer -buffer_name eco_drive_$count \
      -net_name eco_drive_${count}_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    $inst setDoNotTouch $held
  }
  puts [format "eco drive buffers: %d; %d slew, %d capacitance misses" $count \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return $count
}

# Sizes up the driver of every net that comes within the share of its slew or capacitance limit,
# one size a pass, while the routed wires and their extracted parasitics stay as they are. The
# resizer's electrical repair buffers such nets instead, and times the new nets without wire, so
# that its sg13g2_buf_1 fanout buffers came out of routing driving up to 0.51 pF (trial F). Returns
# the number of cells resized.
proc size_electrical_drivers {block passes dont_use {share 1.0}} {
  set resized [dict create]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set changed 0
    foreach inst [electrical_drivers $block $share] {
      if {![sizable_driver $inst]} continue
      set larger [next_size [$inst getMaster] $dont_use]
      if {$larger eq ""} continue
      replace_cell [$inst getName] [$larger getName]
      dict set resized $inst 1
      incr changed
    }
    puts [format "eco electrical sizing pass %d: %d drivers sized up; %d slew, %d capacitance misses" \
      $pass $changed [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    if {$changed == 0} break
  }
  return [dict size $resized]
}

# Instances added, resized or moved since the start record of name, master, location and
# orientation. Returns them as a dict, the count of each kind and the largest move in dbu.
proc eco_changes {block start} {
  set added 0
  set resized 0
  set moved 0
  set largest 0
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
      incr added
      dict set changed $inst 1
      continue
    }
    lassign [dict get $start $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
      dict set changed $inst 1
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
      dict set changed $inst 1
      lassign $location x y
      lassign [$inst getLocation] new_x new_y
      set largest [expr {max($largest, abs($new_x - $x) + abs($new_y - $y))}]
    }
  }
  return [list $changed $added $resized $moved $largest]
}

# A net that was rewired or has a pin on a changed cell loses its wires and is routed again.
# Returns the old guides of each such net that had wires, the count of nets and of those without
# wires.
proc strip_changed_nets {block start_pins changed} {
  set end_pins [net_pins $block]
  set old_guides [dict create]
  set rerouted 0
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set touched [expr {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [dict get $end_pins $name]}]
    foreach iterm [$net getITerms] {
      if {$touched} break
      set touched [dict exists $changed [$iterm getInst]]
    }
    if {!$touched} continue
    incr rerouted
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    } else {
      odb::dbWire_destroy [$net getWire]
      set guides {}
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      dict set old_guides $net $guides
    }
  }
  return [list $old_guides $rerouted $unrouted]
}

# Guides for the nets without wires.
# The global router's incremental end also reroutes and strips nets that the round left alone, 1,047
# of them on the read-register layout of d46b838, and the detailed router then met 20,000 shorts that
# it did not clear. A full global route skips every net that has wires and routes only the rest.
# It counts their wires against the tracks, so the global-route stage's reserves on Metal2 and
# Metal3 would count the same tracks twice. With them the 517 nets of trial F's round took 304.9 mm
# of guides for 108.3 mm of half-perimeter and the worst path lost 2.5 ns, and without them 176.7 mm.
#
# A rerouted net's own tracks are free again, but the new guides go round every other wire. In the
# hub they sent bus_hot[64] 2,125 um where 861 um had been routed, and setup after the route read
# -1.184 ns against -0.763 ns before the round. Each net also keeps the guides that it was routed in.
proc guide_stripped_nets {old_guides} {
  set_global_routing_layer_adjustment Metal2 0.0
  set_global_routing_layer_adjustment Metal3 0.0
  set_global_routing_layer_adjustment Metal4 0.0
  set_global_routing_layer_adjustment Metal5 0.0
  set_macro_extension 2
  global_route -allow_congestion -verbose

  dict for {net guides} $old_guides {
    foreach guide $guides {
      lassign $guide layer via_layer x_low y_low x_high y_high
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_low $y_low $x_high $y_high] 0
    }
  }
  puts "eco: [dict size $old_guides] rerouted nets keep their old guides"
}

# the cells and connections of a block as they stand, as a start record for eco_changes and
# strip_changed_nets
proc eco_start {block} {
  set start [dict create]
  foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $start
}
