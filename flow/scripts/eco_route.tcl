source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco"}]
set eco_sdc [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : "flow"}]

# resume from the newest saved pass
# The router writes its database after every pass. While the stage's inputs are unchanged, a stopped
# route goes on from the newest of them, and the router starts its schedule again on the wires that
# it finds. ECO_ROUTE_FROM names the database of an electrical pass, which is routed the same way.
set placed [expr {[info exists ::env(ECO_ROUTE_FROM)] ? $::env(ECO_ROUTE_FROM) : "${eco_output}_placed"}]
set passes_dir [file join $build_dir ${eco_output}_passes]
set signature [file join $build_dir $placed.sig]
set start $placed
if {[catch {exec cmp -s [file join $build_dir ${eco_output}.sig] $signature}]} {
  error "$placed.odb was not made from the stage's present inputs"
}
set resume 0
if {[file exists [file join $passes_dir start]]} {
  set record [open [file join $passes_dir start]]
  set resume [expr {[read $record] eq $placed}]
  close $record
}
if {$resume && [catch {exec cmp -s $signature [file join $passes_dir stage.sig]}] == 0} {
  set newest ""
  foreach saved [glob -nocomplain [file join $passes_dir drt_iter*.odb]] {
    if {$newest eq "" || [file mtime $saved] >= [file mtime $newest]} { set newest $saved }
  }
  if {$newest ne ""} {
    set start [file rootname [string range $newest [string length $build_dir/] end]]
  }
} else {
  file delete -force $passes_dir
  file mkdir $passes_dir
  file copy $signature [file join $passes_dir stage.sig]
  set record [open [file join $passes_dir start] w]
  puts -nonewline $record $placed
  close $record
}
puts "routing from $start"

open_stage $start $eco_sdc
set_thread_count [expr {[info exists ::env(BACKEND_THREADS)] ? $::env(BACKEND_THREADS) : $thread_count}]
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

set_debug_level DRT snapshot 1
detailed_route_debug -snapshot_dir $passes_dir

# routing, antennas and fill
# A pin of an unchanged cell beside a changed one can lose its access point, which stops the router
# (DRT-1231). Its nets then lose their wires as well and the route starts again, up to three times.
set drc_report [file join $build_dir ${eco_output}_drc.rpt]
set attempts 0
while {[catch {route_with_antennas $drc_report} rounds]} {
  if {![regexp {Pin (\S+) does not have access point} $rounds -> pin] || [incr attempts] > 3} {
    error $rounds
  }
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  puts "router stopped at $pin, the nets of [$inst getName] are routed again"
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file [file join $build_dir ${eco_output}_antennas.txt]

puts "router markers [router_markers $drc_report], antenna rounds $rounds"

save_stage $eco_output
file delete -force $passes_dir
