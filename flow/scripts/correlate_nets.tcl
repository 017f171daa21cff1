source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage final func
set_thread_count [expr {[info exists ::env(BACKEND_THREADS)] ? $::env(BACKEND_THREADS) : $thread_count}]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# The platform's figures can be compared by naming its file in WIRE_RC.
set wire_rc [file join $flow_dir scripts wire_rc.tcl]
if {[info exists ::env(WIRE_RC)]} {
  set wire_rc $::env(WIRE_RC)
  source $wire_rc
}
set label [file rootname [file tail $wire_rc]]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set slow [sta::find_scene slow]
set net_count 50
set routing_layers {Metal2 Metal3 Metal4 Metal5}
set via_layers {Via1 Via2 Via3 Via4}

proc slack_summary {source} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  return [format "%-10s slow setup wns %7.3f tns %9.1f, fast hold wns %7.3f tns %8.3f" $source \
    [sta::worst_slack -max -scene $slow] [sta::total_negative_slack -max -scene $slow] \
    [sta::worst_slack -min -scene $fast] [sta::total_negative_slack -min -scene $fast]]
}

proc wire_delay {driver load} {
  set edge [get_timing_edges -from [get_pins $driver] -to [get_pins $load]]
  return [expr {1000.0 * max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
}

proc wire_cap {net} {
  global slow
  return [expr {1e15 * [[sta::find_net $net] wire_capacitance $slow max]}]
}

# lengths in um and via counts, by layer
proc layer_figures {lengths} {
  global tech routing_layers via_layers
  set figures {}
  foreach name [concat $routing_layers $via_layers] {
    set layer [$tech findLayer $name]
    set value [lindex $lengths [$layer getNumber]]
    if {[$layer getType] eq "ROUTING"} { set value [expr {$value / double([$tech getDbUnitsPerMicron])}] }
    lappend figures $value
  }
  return $figures
}

# resistance of a global route in ohms, from the estimate's own layer figures
proc route_resistance {figures} {
  global tech slow routing_layers via_layers
  set total 0.0
  foreach name [concat $routing_layers $via_layers] value $figures {
    set layer [$tech findLayer $name]
    set resistance [est::layer_resistance $layer $slow]
    if {[$layer getType] eq "ROUTING"} { set resistance [expr {$resistance * 1e-6}] }
    set total [expr {$total + $value * $resistance}]
  }
  return $total
}

# least squares of capacitance over the length on each layer
proc fit_layers {samples} {
  set size 4
  for {set i 0} {$i < $size} {incr i} {
    set right($i) 0.0
    for {set j 0} {$j < $size} {incr j} { set normal($i,$j) 0.0 }
  }
  foreach sample $samples {
    lassign $sample lengths capacitance
    for {set i 0} {$i < $size} {incr i} {
      set right($i) [expr {$right($i) + [lindex $lengths $i] * $capacitance}]
      for {set j 0} {$j < $size} {incr j} {
        set normal($i,$j) [expr {$normal($i,$j) + [lindex $lengths $i] * [lindex $lengths $j]}]
      }
    }
  }
  for {set i 0} {$i < $size} {incr i} {
    for {set k [expr {$i + 1}]} {$k < $size} {incr k} {
      set factor [expr {$normal($k,$i) / $normal($i,$i)}]
      for {set j $i} {$j < $size} {incr j} { set normal($k,$j) [expr {$normal($k,$j) - $factor * $normal($i,$j)}] }
      set right($k) [expr {$right($k) - $factor * $right($i)}]
    }
  }
  set result {}
  for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
    set sum $right($i)
    for {set j [expr {$i + 1}]} {$j < $size} {incr j} { set sum [expr {$sum - $normal($i,$j) * $value($j)}] }
    set value($i) [expr {$sum / $normal($i,$i)}]
    set result [linsert $result 0 [format %.4f $value($i)]]
  }
  return $result
}

# worst nets of the extracted layout
# Each net on the 500 worst setup paths at the slow corner is ranked by its extracted wire
# capacitance, and its wire delay is taken on the path's own arc.
read_spef -corner slow [file join $build_dir final_slow.spef]
read_spef -corner fast [file join $build_dir final_fast.spef]
set summary [list [slack_summary extracted]]

set arcs [dict create]
set path_nets [dict create]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 500 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
  set driver ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" || [get_property $pin is_port]} {
      set driver [get_full_name $pin]
      continue
    }
    if {$driver eq ""} continue
    set net_object [get_nets -of_objects $pin]
    set net [get_full_name $net_object]
    if {![dict exists $arcs $net]} { dict set arcs $net [list $driver [get_full_name $pin]] }
    dict set path_nets [[sta::sta_to_db_net $net_object] getName] 1
    set driver ""
  }
}
set ranked {}
dict for {net arc} $arcs { lappend ranked [list $net [wire_cap $net]] }
set worst {}
foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$net_count - 1}]] {
  lappend worst [lindex $entry 0]
}

set signal_nets {}
foreach db_net [$block getNets] {
  if {[$db_net getSigType] ne "SIGNAL" || [$db_net getWire] eq "NULL"} continue
  set net [sta::find_net [$db_net getName]]
  lappend signal_nets $db_net
  set extracted_cap($db_net) [expr {1e15 * [$net wire_capacitance $slow max]}]
}

foreach net $worst {
  lassign [dict get $arcs $net] driver load
  set db_net [sta::sta_to_db_net [get_nets $net]]
  set routed($net) [layer_figures [drt::route_layer_lengths [$db_net getWire]]]
  set extracted($net) [list [wire_cap $net] [rsz::sum_parasitic_network_resist [sta::find_net $net]] [wire_delay $driver $load]]
  set box [$db_net getTermBBox]
  set pins($net) [list [llength [$db_net getITerms]] [expr {([$box dx] + [$box dy]) / double([$tech getDbUnitsPerMicron])}]]
}

# global-route estimate from the stored guides
estimate_parasitics -global_routing
lappend summary [slack_summary global]
foreach net $worst {
  lassign [dict get $arcs $net] driver load
  set guide($net) [layer_figures [grt::route_layer_lengths [sta::sta_to_db_net [get_nets $net]]]]
  set global($net) [list [wire_cap $net] [route_resistance $guide($net)] [wire_delay $driver $load]]
}

set path_samples {}
set all_samples {}
foreach db_net $signal_nets {
  set sample [list [lrange [layer_figures [grt::route_layer_lengths $db_net]] 0 3] $extracted_cap($db_net)]
  lappend all_samples $sample
  if {[dict exists $path_nets [$db_net getName]]} { lappend path_samples $sample }
}
set fits [list \
  "fit to guides, [llength $path_samples] nets of the worst paths: [fit_layers $path_samples] fF/um (M2/M3/M4/M5)" \
  "fit to guides, [llength $all_samples] signal nets: [fit_layers $all_samples] fF/um (M2/M3/M4/M5)"]

# placement estimate
# Its Steiner length is read back from the capacitance, since one figure covers every layer.
estimate_parasitics -placement
lappend summary [slack_summary placement]
foreach net $worst {
  lassign [dict get $arcs $net] driver load
  set capacitance [wire_cap $net]
  set length [expr {$capacitance / (1e9 * [est::wire_signal_capacitance $slow])}]
  set placement($net) [list $capacitance $length [wire_delay $driver $load]]
}

# table
set report [open [file join $build_dir correlate_nets_$label.txt] w]
puts $report "wire figures: $wire_rc"
puts $report "database: [file join $build_dir final.odb], extracted [file join $build_dir final_slow.spef]"
puts $report ""
foreach line $summary { puts $report $line }
puts $report ""
foreach line $fits { puts $report "$line, extracted at the slow corner" }
puts $report ""
puts $report "lengths in um (M2/M3/M4/M5), vias V1-V4, capacitance in fF and resistance in ohm at the slow corner, wire delay in ps on the worst path's arc"
puts $report [format "%-44s %4s %6s | %6s %7s %7s | %-25s %5s %7s %6s %5s | %-25s %5s %7s %6s %5s" \
  net pins hpwl steiner C_place d_place guide vias C_grt R_grt d_grt routed vias C_ext R_ext d_ext]
set totals [dict create]
foreach key {hpwl place_length guide routed place_c grt_c ext_c grt_r ext_r} { dict set totals $key 0.0 }
foreach net $worst {
  lassign $pins($net) pin_count hpwl
  lassign $placement($net) place_c place_length place_delay
  lassign $global($net) grt_c grt_r grt_delay
  lassign $extracted($net) ext_c ext_r ext_delay
  set guide_lengths [lrange $guide($net) 0 3]
  set routed_lengths [lrange $routed($net) 0 3]
  set guide_vias [tcl::mathop::+ {*}[lrange $guide($net) 4 end]]
  set routed_vias [tcl::mathop::+ {*}[lrange $routed($net) 4 end]]
  set guide_text [join [lmap value $guide_lengths {format %.0f $value}] /]
  set routed_text [join [lmap value $routed_lengths {format %.0f $value}] /]
  puts $report [format "%-44s %4d %6.0f | %6.0f %7.1f %7.0f | %-25s %5d %7.1f %6.0f %5.0f | %-25s %5d %7.1f %6.0f %5.0f" \
    $net $pin_count $hpwl $place_length $place_c $place_delay \
    $guide_text $guide_vias $grt_c $grt_r $grt_delay \
    $routed_text $routed_vias $ext_c $ext_r $ext_delay]
  set sums [list $hpwl $place_length [tcl::mathop::+ {*}$guide_lengths] [tcl::mathop::+ {*}$routed_lengths] \
    $place_c $grt_c $ext_c $grt_r $ext_r]
  foreach key {hpwl place_length guide routed place_c grt_c ext_c grt_r ext_r} value $sums {
    dict set totals $key [expr {[dict get $totals $key] + $value}]
  }
}
puts $report ""
puts $report [format "sums of the %d nets: hpwl %.0f, steiner %.0f, guide %.0f, routed %.0f um; C place %.1f, grt %.1f, extracted %.1f fF; R grt %.0f, extracted %.0f ohm" \
  [llength $worst] [dict get $totals hpwl] [dict get $totals place_length] [dict get $totals guide] [dict get $totals routed] \
  [dict get $totals place_c] [dict get $totals grt_c] [dict get $totals ext_c] [dict get $totals grt_r] [dict get $totals ext_r]]
close $report
foreach line $summary { puts $line }
