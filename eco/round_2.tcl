# second round at 138 MHz
# After round 1 the worst paths run through single-size gates (sg13g2_nand4_1) that drive a tenth
# of a picofarad or more of routed wire, into a wire-length buffer or a lane operand register, at
# up to 1.9 ns a stage. Sizing cannot change them, and the resizer builds no buffer on a routed wire,
# so each such gate on the worst paths gets an sg13g2_buf_4 beside it before the sizing passes.
set eco_setup_rounds 3
set eco_sizing_endpoints 300
set eco_setup_passes 20
set eco_setup_margin 0.08
set eco_drive_paths 200
set eco_drive_min_cap 0.06

proc eco_round_step {block dont_use} {
  global eco_drive_paths eco_drive_min_cap eco_setup_margin
  # an empty incremental global route first, as in round 1
  global_route -start_incremental
  global_route -end_incremental

  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count $eco_drive_paths -endpoint_path_count 1 \
    -slack_max $eco_setup_margin -fields {fanout cap slew} -digits 3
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
