# second round at 138 MHz
# After round 1 the worst paths run through single-size gates (sg13g2_nand4_1) that drive a tenth
# of a picofarad or more of routed wire, into a wire-length buffer or a lane operand register, at
# up to 1.9 ns a stage. Sizing cannot change them, and the resizer builds no buffer on a routed wire,
# so each such gate on the worst paths gets an sg13g2_buf_4 beside it before the sizing passes.
set eco_setup_rounds 3
set eco_sizing_endpoints 300
set eco_setup_passes 20
set eco_setup_margin 0.0
set eco_drive_paths 200
set eco_drive_min_cap 0.06

# registers near the capacitance limit
# The sign-off run read u_fr0/rdata[28] of trial J's base at 300.4 fF against the 300 fF of its
# sg13g2_sdfrbpq_1 output, where round 1's extraction read no register over the limit. Every register
# that drives more than 95% of the limit therefore takes its next size here.
set eco_register_cap_limit 0.285

proc size_loaded_registers {block dont_use} {
  global eco_register_cap_limit
  set_max_capacitance $eco_register_cap_limit [current_design]
  set registers {}
  foreach inst [electrical_drivers $block] {
    if {![[$inst getMaster] isSequential] || [$inst isDoNotTouch]} continue
    set drives_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set drives_clock 1 }
    }
    if {!$drives_clock} { lappend registers $inst }
  }
  # back to the Liberty limits, which a looser design limit leaves in force
  set_max_capacitance 10 [current_design]

  set count 0
  foreach inst $registers {
    set larger [next_size [$inst getMaster] $dont_use]
    if {$larger eq ""} continue
    replace_cell [$inst getName] [$larger getName]
    incr count
  }
  puts [format "eco register sizing: %d registers over %.3f pF sized up; %d capacitance misses" $count \
    $eco_register_cap_limit [sta::max_capacitance_violation_count]]
}

proc eco_round_step {block dont_use} {
  global eco_drive_paths eco_drive_min_cap
  # an empty incremental global route first, as in round 1
  global_route -start_incremental
  global_route -end_incremental

  size_loaded_registers $block $dont_use

  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count $eco_drive_paths -endpoint_path_count 1 \
    -slack_max 0 -fields {fanout cap slew} -digits 3
  set text [sta::redirect_string_end]
  set gates [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^\s+\d+\s+([\d.]+)\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> cap inst_name pin master]} continue
    if {$cap < $eco_drive_min_cap} continue
    set inst [find_instance $block $inst_name]
    if {$inst eq "NULL" || [fixed_driver $inst]} continue
    if {[next_size [$inst getMaster] $dont_use] ne ""} continue
    if {[string match *dff* $master] || [string match *sdfrb* $master]} continue
    dict set gates $inst [[$inst findITerm $pin] getNet]
  }
  set count 0
  dict for {inst net} $gates {
    incr count
    lassign [$inst getLocation] x y
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name eco_path_drive_$count \
      -net_name eco_path_drive_${count}_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  puts "eco path drive buffers: $count single-size gates on failing paths drive at least $eco_drive_min_cap pF"
}
