source [file join [file dirname [info script]] load.tcl]
open_stage gplace

set block [ord::get_db_block]

set domain [scan_domains $block]
set first_stage [first_stages $domain]

# Order each domain along horizontal bands, alternating direction, and cut it into chains of equal length.
set band_height 50.0
proc serpentine {insts} {
  global band_height
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / 1000.0 / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $item 2] }
  return $ordered
}

set chains {}
foreach {group count first_port} [list core $core_chains 0 fe $fe_chains $core_chains] {
  set members [serpentine [dict keys [dict filter $domain value $group]]]
  set total [llength $members]
  for {set k 0} {$k < $count} {incr k} {
    set chain [lrange $members [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    for {set j [expr {[llength $chain] - 1}]} {$j >= 0 && [dict exists $first_stage [lindex $chain $j]]} {incr j -1} {}
    if {$j < 0} { error "chain [expr {$first_port + $k}] holds only first stages" }
    set chain [concat [lreplace $chain $j $j] [list [lindex $chain $j]]]
    lappend chains [expr {$first_port + $k}] $chain
  }
}

# stitching
proc output_net {inst} {
  global block
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

set listing [open [file join $build_dir scan_chains.txt] w]
foreach {index chain} $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  # the RTL ties each scan output low until the chain takes it over
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if {![string match sg13g2_tie* [[$tie getMaster] getName]]} { error "scan_out\[$index\] drives [$tie getName]" }
      odb::dbInst_destroy $tie
    }
    $scan_out disconnect
    odb::dbNet_destroy $tied
  }
  $scan_out connect $previous

  puts $listing "chain $index [llength $chain]"
  foreach inst $chain { puts $listing [$inst getName] }
  puts "chain $index: [llength $chain] flip-flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
close $listing

save_stage stitch
