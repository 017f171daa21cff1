source [file join [file dirname [info script]] load.tcl]
set checked [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [file join $build_dir place.odb]}]
read_libraries
read_db $checked

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}
proc um {value} { return [expr {$value / 1000.0}] }
proc overlaps {box lx ly ux uy} {
  expr {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly}
}

# outline
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0 || [um [$die xMax]] != $die_width || [um [$die yMax]] != $die_height} {
  fail "die is [um [$die xMax]] x [um [$die yMax]] um, settings give $die_width x $die_height"
}
set core [$block getCoreArea]
foreach edge [list [$core xMin] [$core yMin] [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]] {
  if {abs([um $edge] - $core_margin) > 3.78} { fail "core margin [um $edge] um, settings give $core_margin" }
}
set keepout [list [expr {[$die xMax] - [$die xMax] / 5}] [expr {[$die yMax] - [$die yMax] / 4}] [$die xMax] [$die yMax]]

# macros
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![regexp {(?:^|[/.])(u_(?:tp|fr[0-2]|cv[0-4]|vc[01]|cb[0-3]))(?:[/.]|$)} $name -> key]} {
    fail "macro $name has no place in the floorplan"
    continue
  }
  set kit_cell [expr {[string match u_cb* $key] ? $sram_2p : $sram_1p}]
  if {[[$inst getMaster] getName] ne $kit_cell} { fail "$key is a [[$inst getMaster] getName], not a $kit_cell" }
  set orientation [expr {[string match u_vc* $key] ? "MX" : "R0"}]
  if {[$inst getOrient] ne $orientation} { fail "$key is [$inst getOrient], not $orientation" }
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} { fail "$key is [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$key lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { fail "$key is off the manufacturing grid" }
  if {[overlaps $box {*}$keepout]} { fail "$key enters the keep-out" }
}
if {[llength $macros] != 15} { fail "[llength $macros] macros, not 15" }
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[overlaps [[lindex $macros $i] getBBox] [$other xMin] [$other yMin] [$other xMax] [$other yMax]]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# keep-out: no cells, rows or shapes below TopMetal2, with blockage and obstructions in place
set closed_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$keepout]} { fail "[$inst getName] lies in the keep-out" }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$keepout]} { fail "row [$row getName] enters the keep-out" }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer in $closed_layers && [overlaps $box {*}$keepout]} {
          fail "[$net getName] has a $layer shape in the keep-out"
        }
      }
    }
  }
}
# Routed wires are read back from a DEF of the checked database, since odb gives Tcl no access to a
# wire's shapes. Each path statement is judged by the box around its points.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  set def_path [file join $build_dir check_floorplan_wires.def]
  write_def $def_path
  set def_units [$block getDefUnits]
  set keepout_def [lmap value $keepout { expr {$value * $def_units / [$block getDbUnitsPerMicron]} }]
  set def [open $def_path]
  set in_nets 0
  set entered 0
  while {[gets $def line] >= 0} {
    if {[string match "NETS *" $line]} { set in_nets 1; continue }
    if {[string match "END NETS*" $line]} break
    if {!$in_nets || ![regexp {(?:ROUTED|NEW)\s+(\S+)\s+(.*)} $line -> layer path]} continue
    if {$layer ni $closed_layers} continue
    set xs {}
    set ys {}
    set x ""
    set y ""
    foreach {- px py} [regexp -all -inline {\(\s*(\S+)\s+(\S+)[^)]*\)} $path] {
      if {$px ne "*"} { set x $px }
      if {$py ne "*"} { set y $py }
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    if {[lindex $xs 0] < [lindex $keepout_def 2] && [lindex $xs end] > [lindex $keepout_def 0]
        && [lindex $ys 0] < [lindex $keepout_def 3] && [lindex $ys end] > [lindex $keepout_def 1]} {
      if {[incr entered] <= 5} { fail "a $layer wire enters the keep-out: $line" }
    }
  }
  close $def
  file delete $def_path
  if {$entered > 5} { fail "$entered wires in all enter the keep-out" }
}
set blocked [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1] && [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
    dict set blocked [[$box getTechLayer] getName] 1
  }
}
foreach layer $closed_layers {
  if {![dict exists $blocked $layer]} { fail "no $layer obstruction covers the keep-out" }
}

# pin sides
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [expr {[regexp {^(res_|scan_|test_mode)} $name] ? "south" : "west"}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {Metal2 Metal3}} { fail "pin $name is on $layer" }
      if {$side eq "west" && [$box xMin] != [$die xMin]} { fail "pin $name is not on the west edge" }
      if {$side eq "south" && [$box yMin] != [$die yMin]} { fail "pin $name is not on the south edge" }
    }
  }
}

# signal layers
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach layer $signal_layers {
  if {$layer ni $allowed} { fail "signal layer $layer is outside Metal1 to Metal5" }
}
foreach level [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]] {
  set layer [[$tech findRoutingLayer $level] getName]
  if {$layer ni $allowed} { fail "the database routes signals on $layer" }
}
foreach layer $closed_layers {
  if {$layer ni $keepout_layers} { fail "the settings leave $layer open in the keep-out" }
}

# utilization of the rows, which are the core less macros, halos and keep-out
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$cell_area / $row_area}]
# A placed database passes within 8 points of the target, the final database within 3.
set utilization_target 0.52
set utilization_tolerance [expr {[info exists ::env(CHECK_FINAL)] ? 0.03 : 0.08}]
puts [format "cell area %.0f um2, free area %.0f um2, utilization %.1f%%" $cell_area $row_area [expr {100 * $utilization}]]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail [format "utilization %.1f%% is not within %.0f points of %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}] [expr {100 * $utilization_target}]]
}

# scan chains
set domain [scan_domains $block]
set first_stage [first_stages $domain]
proc next_in_chain {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $found
}
set stitched [dict create]
for {set index 0} {$index < $core_chains + $fe_chains} {incr index} {
  set group [expr {$index < $core_chains ? "core" : "fe"}]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last ""
  while {1} {
    set next [next_in_chain $net]
    if {[llength $next] != 1} { fail "chain $index forks or breaks after [llength $next] ends at length $length"; break }
    if {[string match *BTerm* $next]} {
      if {[$next getName] ne "scan_out\[$index\]"} { fail "chain $index ends at [$next getName]" }
      break
    }
    if {[dict exists $stitched $next]} { fail "chain $index loops at [$next getName]"; break }
    dict set stitched $next $index
    if {[dict get $domain $next] ne $group} { fail "chain $index crosses into the $group domain at [$next getName]" }
    set last $next
    incr length
    set net [[$next findITerm Q] getNet]
  }
  if {$last ne "" && [dict exists $first_stage $last]} { fail "chain $index ends on the first stage [$last getName]" }
  puts "chain $index: $length flip-flops"
}
if {[dict size $stitched] != [dict size $domain]} {
  fail "[expr {[dict size $domain] - [dict size $stitched]}] scan flip-flops are in no chain"
}

# supplies
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {[incr floating] <= 5} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
    }
  }
}
if {$floating > 5} { fail "$floating supply pins in all are not on a net of their kind" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { fail "$net: $message" }
}

if {[llength $failures]} {
  puts "floorplan check failed: [llength $failures] faults"
  exit 1
}
puts "floorplan check passed"
