source [file join [file dirname [info script]] load.tcl]

read_libraries
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_1p.lef
read_lef $sram_dir/lef/$sram_2p.lef
read_verilog [file join $build_dir synth.v]
link_design $design
read_sdc [file join $project_dir constraints jd_top.flow.sdc]
source [file join $flow_dir scripts wire_rc.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc dbu {value} { return [expr {round($value * 1000)}] }

# outline
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / 1000.0}]
set core_ly [expr {[$core yMin] / 1000.0}]
set core_ux [expr {[$core xMax] / 1000.0}]
set core_uy [expr {[$core yMax] / 1000.0}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / 1000.0}]
set row_height [expr {[$site getHeight] / 1000.0}]

# The platform's tracks miss the cells' pin grid. Tracks at 0.48 um in x and 0.42 um in y from the
# row origin match it and route faster.
set track_x_offset [expr {fmod($core_lx, $track_x_pitch)}]
set track_y_offset [expr {fmod($core_ly, $track_y_pitch)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $track_x_offset -x_pitch $track_x_pitch -y_offset $track_y_offset -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
$block setMinRoutingLayer [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]

# synthesis buffers and ties
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
remove_buffers

# keep-out over the fuse bank
set keepout_lx [expr {$die_width - $keepout_width}]
set keepout_ly [expr {$die_height - $keepout_height}]
odb::dbBlockage_create $block [dbu $keepout_lx] [dbu $keepout_ly] [dbu $die_width] [dbu $die_height]
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [dbu $keepout_lx] [dbu $keepout_ly] [dbu $die_width] [dbu $die_height]
}

# macros by instance name
set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {(?:^|[/.])(u_(?:tp|fr[0-2]|cv[0-4]|vc[01]|cb[0-3]))(?:[/.]|$)} [$inst getName] -> key]} {
    error "macro [$inst getName] has no place in the floorplan"
  }
  if {[dict exists $macros $key]} { error "two macros match $key" }
  set expected [expr {[string match u_cb* $key] ? $sram_2p : $sram_1p}]
  if {[[$inst getMaster] getName] ne $expected} { error "$key is a [[$inst getMaster] getName], not a $expected" }
  dict set macros $key $inst
}
if {[dict size $macros] != 15} { error "found [dict size $macros] of the 15 macros" }

set wide_master [[ord::get_db] findMaster $sram_1p]
set wide_width [expr {[$wide_master getWidth] / 1000.0}]
set wide_height [expr {[$wide_master getHeight] / 1000.0}]
set buffer_master [[ord::get_db] findMaster $sram_2p]
set buffer_height [expr {[$buffer_master getHeight] / 1000.0}]

# Corners are rounded down onto the site and row grid, so that rows end cleanly at every macro.
# The pins of these macros are not on the routing pitch, so no shift can align them to tracks.
# A pin edge that lies just inside a global-route gcell leaves the pins in a gcell that the macro
# closes almost fully, and the router then overflows there (seen at 0.18 um). Such a macro moves one
# row toward its channel.
proc place_on_grid {key x y orientation} {
  global macros core_lx core_ly site_width row_height gcell_size pin_edge_margin
  set x [expr {$core_lx + floor(($x - $core_lx) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_ly + floor(($y - $core_ly) / $row_height + 1e-6) * $row_height}]
  set inst [dict get $macros $key]
  set height [expr {[[$inst getMaster] getHeight] / 1000.0}]
  if {$orientation eq "MX"} {
    if {$gcell_size - fmod($y + $height, $gcell_size) < $pin_edge_margin} { set y [expr {$y + $row_height}] }
  } elseif {fmod($y, $gcell_size) < $pin_edge_margin} {
    set y [expr {$y - $row_height}]
  }
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus LOCKED
}
proc macro_box {key} {
  global macros
  set box [[dict get $macros $key] getBBox]
  return [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}

# North-west, two rows of two, pins south. Like the west stack below them, they stand off the
# west edge by a corridor, so that each of their channels also opens to the west.
set west_x [expr {$core_lx + $edge_corridor}]
set east_x [expr {$west_x + $wide_width + $column_gap}]
set top_row_y [expr {$core_uy - $wide_height}]
set second_row_y [expr {$top_row_y - $pin_channel - $wide_height}]
place_on_grid u_tp $west_x $top_row_y R0
place_on_grid u_fr0 $east_x $top_row_y R0
place_on_grid u_fr1 $west_x $second_row_y R0
place_on_grid u_fr2 $east_x $second_row_y R0
set hub_uy [expr {[lindex [macro_box u_fr1] 1] - $pin_channel}]

# Vector memories, pins north. u_vc1 lies under the covariance stack and shares a channel with
# u_cv4, so the stack has no dead-end strip below it and the hub reaches the south edge.
set stack_x [expr {$core_ux - $edge_corridor - $wide_width}]
place_on_grid u_vc0 $core_lx $core_ly MX
place_on_grid u_vc1 $stack_x $core_ly MX
set hub_ly [expr {[lindex [macro_box u_vc0] 3] + $pin_channel}]

# west stack hung from the north rows, pins south, which leaves open rows below it for the command port
for {set k 0} {$k < 4} {incr k} {
  place_on_grid u_cb$k $west_x [expr {$hub_uy - ($k + 1) * $buffer_height - $k * $buffer_channel}] R0
}

# east stack, pins south, below a corridor under the keep-out and beside one along the east edge
for {set k 0} {$k < 5} {incr k} {
  place_on_grid u_cv$k $stack_x [expr {$keepout_ly - $edge_corridor - ($k + 1) * $wide_height - $k * $pin_channel}] R0
}

# Channels between stacked macros have no vertical exit. Their density is capped so that hub logic,
# whose wires would then have to cross a macro, stays out, while the wrapper registers still fit.
proc cap_channel {lx ly ux uy} {
  global channel_density
  create_blockage -region [list $lx $ly $ux $uy] -max_density $channel_density
}
set west_end [expr {[lindex [macro_box u_cb0] 2] + $macro_halo}]
set west_start [expr {$west_x - $macro_halo}]
for {set k 0} {$k < 4} {incr k} {
  set upper [lindex [macro_box u_cb$k] 1]
  cap_channel $west_start [expr {$upper - $buffer_channel}] $west_end $upper
}
set east_start [expr {$stack_x - $macro_halo}]
set east_end [expr {[lindex [macro_box u_cv0] 2] + $macro_halo}]
set stack [list u_cv0 u_cv1 u_cv2 u_cv3 u_cv4 u_vc1]
for {set k 1} {$k < [llength $stack]} {incr k} {
  cap_channel $east_start [lindex [macro_box [lindex $stack $k]] 3] $east_end [lindex [macro_box [lindex $stack [expr {$k - 1}]]] 1]
}
cap_channel $east_start $keepout_ly $keepout_lx $core_uy
cap_channel $west_start [lindex [macro_box u_cb0] 3] $west_end [lindex [macro_box u_fr1] 1]
set north_end [expr {[lindex [macro_box u_fr0] 2] + $macro_halo}]
cap_channel $west_start [lindex [macro_box u_fr1] 3] $north_end [lindex [macro_box u_tp] 1]

# The gap between the north columns carries the upper row's wires to the hub, so it holds no logic.
create_blockage -region [list [lindex [macro_box u_fr1] 2] [lindex [macro_box u_fr1] 1] [lindex [macro_box u_fr0] 0] $core_uy] -soft

# The corridors give the closed channels a second open end, and the global router a short way
# between channels of one stack. They carry wires only.
set command_top [expr {[lindex [macro_box u_cb3] 1] - $buffer_channel}]
create_blockage -region [list $core_lx $command_top $west_start $core_uy] -soft
create_blockage -region [list $east_end $core_ly $core_ux $keepout_ly] -soft
create_blockage -region [list $east_start [expr {[lindex [macro_box u_cv0] 3] + $macro_halo}] $core_ux $keepout_ly] -soft

# rows, cut around the macros and the keep-out
# A row whose upper rail reaches into the keep-out gets no rail there, so it is cut as well.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] + [dbu [expr {$rail_width / 2.0}]] <= [dbu $keepout_ly] || [$box xMax] <= [dbu $keepout_lx]} continue
  set sites [expr {([dbu $keepout_lx] - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orientation HORIZONTAL $sites [$site getWidth]
  }
}

# pins by interface
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
  return $names
}
set chip_channel [list [lindex [macro_box u_cb2] 3] [lindex [macro_box u_cb1] 1]]
set command_rows [list [expr {$hub_ly + $macro_halo}] [expr {[lindex [macro_box u_cb3] 1] - $buffer_channel}]]
set south_opening [list [expr {[lindex [macro_box u_vc0] 2] + $macro_halo}] [expr {[lindex [macro_box u_vc1] 0] - $macro_halo}]]
set_io_pin_constraint -pin_names [port_names {chip_* fe_clk fe_rst_n}] -region left:[join $chip_channel -]
set_io_pin_constraint -pin_names [port_names {cmd_* core_clk core_rst_n}] -region left:[join $command_rows -]
set_io_pin_constraint -pin_names [port_names {res_* scan_* test_mode}] -region bottom:[join $south_opening -]
place_pins -hor_layers Metal3 -ver_layers Metal2

puts [format "hub %.1f to %.1f um north, %.1f to %.1f um east, command rows %.1f to %.1f um north" $hub_ly $hub_uy [lindex [macro_box u_cb0] 2] [lindex [macro_box u_cv0] 0] {*}$command_rows]
save_stage floorplan
