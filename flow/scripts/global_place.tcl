source [file join [file dirname [info script]] load.tcl]
open_stage pdn

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Timing-driven mode weights the nets of the worst paths. Without it the request cone of the
# crossbar (skid flags, pending macros, mem_req) was spread along the hub's east side on the RTL of
# 078e59b, and placement ended at -1.58 ns. The buffers of its timing passes are kept: dropping them
# (-keep_resize_below_overflow 0) left 3,383 endpoints failing by up to 8.2 ns before repair.
global_placement -density $place_density -routability_driven -timing_driven

# read registers beside their macros
# Every SRAM read port is registered beside its macro, and the wire to the crossbar has the next
# cycle (Specification, section Read path). The placer weighs a register's input and output nets
# alike, so it put such registers anywhere on the line between: on ba98894's placement 431 of the
# 832 read-data registers stood up to 1.5 mm from their macro, behind repair buffers on the macro's
# output pin, whose 64 fF limit one of them missed after routing. Each register driven by a macro
# pin therefore moves just outside the macro edge beside that pin, with a tie cell that serves only
# it, and the detailed placer legalizes it there. A trial that also moved each register whose
# output leaves its unit onto the gate that drives it filled the hub, and global route then
# detoured such gates' input wires (0.46 pF on a 500 um net) and ended its setup repair at
# -1.36 ns, so those registers stay where the placer put them. Every register moved is listed in
# gplace_sources.txt.
proc unit_of {inst} { return [lindex [split [$inst getName] /] 0] }
proc is_sequential {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"}]
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}
proc net_driver_iterm {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc sink_iterms {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend sinks $iterm }
  }
  return $sinks
}
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# a point just outside the macro edge nearest to the pin
proc beside_pin {iterm gap} {
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [[$iterm getInst] getBBox]
  set edges [list [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
                  [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]] \
                  [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
                  [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y]]
  return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

set block [ord::get_db_block]
set source_gap [expr {int(($macro_halo + 4.0) * 1000)}]
set listing [open [file join $build_dir gplace_sources.txt] w]
puts $listing "# register, unit of its far load, source kind, distance moved (um)"
set sourced {}
set moved_distance 0
set buffers_removed 0
# registers are listed first, because the loop removes buffers
set registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [is_sequential $inst]} { lappend registers $inst }
}
foreach register $registers {
  set q [output_iterm $register]
  set d [$register findITerm D]
  if {$q eq "" || $d eq "NULL"} continue
  set unit [unit_of $register]
  set far ""
  foreach iterm [[$q getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[unit_of [$iterm getInst]] ne $unit} { set far [unit_of [$iterm getInst]] }
  }
  if {$far eq ""} continue
  set driver [net_driver_iterm [$d getNet]]
  if {$driver eq ""} continue
  set driver_inst [$driver getInst]

  # Buffers that the timing passes put between a macro pin and this register alone are removed,
  # since the register goes beside the pin.
  set chain {}
  set source $driver
  while {$source ne "" && [string match sg13g2_buf_* [[[$source getInst] getMaster] getName]] \
         && [llength [sink_iterms [$source getNet]]] == 1} {
    lappend chain [$source getInst]
    set source [net_driver_iterm [[[$source getInst] findITerm A] getNet]]
  }
  if {[llength $chain] > 0 && $source ne "" && [[[$source getInst] getMaster] isBlock]} {
    $d disconnect
    $d connect [$source getNet]
    foreach buffer $chain {
      set buffer_net [[output_iterm $buffer] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
      incr buffers_removed
    }
    set driver $source
    set driver_inst [$source getInst]
  }
  if {[[$driver_inst getMaster] isBlock]} {
    lassign [beside_pin $driver $source_gap] x y
    set kind macro
  } else {
    continue
  }
  lassign [inst_center $register] old_x old_y
  set box [$register getBBox]
  $register setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]

  # a tie cell of the register's own goes with it
  foreach iterm [$register getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set tie [net_driver_iterm [$iterm getNet]]
    if {$tie eq "" || ![string match sg13g2_tie* [[[$tie getInst] getMaster] getName]]} continue
    set own 1
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isInputSignal] && [$sink getInst] ne $register} { set own 0 }
    }
    if {$own} { [$tie getInst] setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}] }
  }
  set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / 1000.0}]
  puts $listing [format "%s %s %s %.1f" [$register getName] $far $kind $distance]
  lappend sourced $register
  set moved_distance [expr {$moved_distance + $distance}]
}
close $listing
puts [format "%d read registers moved beside their macros, %.0f um on average" [llength $sourced] \
  [expr {[llength $sourced] > 0 ? $moved_distance / [llength $sourced] : 0}]]
puts "$buffers_removed buffers removed between macro pins and their read registers"

# The detailed placer takes a partial blockage for a full one and would then fail on the wrapper
# registers in the channels, so the caps are removed once the cells have their places.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} { odb::dbBlockage_destroy $blockage }
}

save_stage gplace
