source [file join [file dirname [info script]] load.tcl]
open_stage [expr {[info exists ::env(CONGESTION_STAGE)] ? $::env(CONGESTION_STAGE) : "place"}]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# same layer adjustments as the routing stage, so that zero overflow here carries over
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_global_routing_layer_adjustment Metal2 0.60
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
set_macro_extension 2

global_route -congestion_report_file [file join $build_dir congestion.rpt] \
  -congestion_iterations 30 -allow_congestion -verbose

save_stage congestion

# Demand and capacity of every gcell, vertical layers and horizontal layers summed, for the map.
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set vertical {}
set horizontal {}
set bottom [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set top [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
for {set level $bottom} {$level <= $top} {incr level} {
  set tech_layer [$tech findRoutingLayer $level]
  if {[$tech_layer getDirection] eq "VERTICAL"} { lappend vertical $tech_layer } else { lappend horizontal $tech_layer }
}
set map [open [file join $build_dir congestion_map.txt] w]
puts $map "x y vertical_capacity vertical_usage horizontal_capacity horizontal_usage"
for {set i 0} {$i < [llength $xs]} {incr i} {
  for {set j 0} {$j < [llength $ys]} {incr j} {
    set figures {}
    foreach group [list $vertical $horizontal] {
      set capacity 0
      set usage 0
      foreach tech_layer $group {
        set capacity [expr {$capacity + [$grid getCapacity $tech_layer $i $j]}]
        set usage [expr {$usage + [$grid getUsage $tech_layer $i $j]}]
      }
      lappend figures $capacity $usage
    }
    puts $map "[expr {[lindex $xs $i] / 1000.0}] [expr {[lindex $ys $j] / 1000.0}] $figures"
  }
}
close $map

