source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] finish_report.tcl]
open_stage place
set_thread_count [expr {[info exists ::env(BACKEND_THREADS)] ? $::env(BACKEND_THREADS) : $thread_count}]

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

# registers behind a net, through repair buffers
proc registers_after {net {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 4} { return $found }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst] && [[$iterm getMTerm] getName] in {D SCD}} {
      lappend found $inst
    } elseif {[is_buffer $inst]} {
      lappend found {*}[registers_after [[$inst findITerm X] getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}

proc register_before {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 5} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[is_register $inst]} { return $inst }
    if {![is_buffer $inst]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# A register behind a clock gate is traced back to the gate's clock input, because the macro must see
# every edge, writes included.
proc free_clock_net {register} {
  set leaf [[$register findITerm CLK] getNet]
  set net $leaf
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "GCLK"} { return [[$inst findITerm CLK] getNet] }
    if {![is_buffer $inst]} break
    set net [[$inst findITerm A] getNet]
  }
  return $leaf
}

proc clock_port_of {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc distance {inst iterm} {
  lassign [$inst getLocation] x y
  set box [$iterm getBBox]
  return [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
}

# macro clock pins
# The tree builder puts macros on a tree of their own, which clocks them well before their registers
# and costs hold buffers on every SRAM input. Their clock pins are taken off the net here and hung
# on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} continue
    set port [clock_port_of [$iterm getNet]]
    if {$port eq ""} continue
    lappend macro_clocks [list $inst $pin $port]
    $iterm disconnect
  }
}
puts "[llength $macro_clocks] macro clock pins taken off the tree"

# clock tree
# The kit's Liberty limits every pin to a fanout of 8, the clock nets too.
repair_clock_inverters
clock_tree_synthesis \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -repair_clock_nets \
  -apply_ndr none

# macro clock pins onto the register tree
# Each pin joins the free leaf net of the registers that capture its read data (the address registers
# for a write-only port). A full leaf passes the pin to its parent net, and then to the nearest leaf
# of the same clock with room.
set tree_buffers {}
foreach inst [$block getInsts] {
  if {[is_buffer $inst] && [string match clkbuf* [$inst getName]]} { lappend tree_buffers $inst }
}
set listing [open [file join $build_dir cts_macro_clocks.txt] w]
foreach item $macro_clocks {
  lassign $item macro pin port
  set iterm [$macro findITerm $pin]
  set side [string index $pin 0]
  set capture {}
  foreach data [$macro getITerms] {
    if {[string match ${side}_DOUT* [[$data getMTerm] getName]]} {
      lappend capture {*}[registers_after [$data getNet]]
    }
  }
  if {$capture eq ""} {
    foreach address [$macro getITerms] {
      if {[string match ${side}_ADDR* [[$address getMTerm] getName]]} {
        set launch [register_before [$address getNet]]
        if {$launch ne ""} { lappend capture $launch }
      }
    }
  }
  if {$capture eq ""} { error "[$macro getName]/$pin: no register found for its clock" }

  set candidates {}
  set leaf [free_clock_net [lindex $capture 0]]
  lappend candidates $leaf
  set driver [net_driver $leaf]
  if {$driver ne "" && [is_buffer [$driver getInst]]} {
    lappend candidates [[[$driver getInst] findITerm A] getNet]
  }
  set nearby {}
  foreach buffer $tree_buffers {
    set net [[$buffer findITerm X] getNet]
    if {[clock_port_of $net] eq $port} { lappend nearby [list [distance $buffer $iterm] $net] }
  }
  foreach entry [lsort -real -index 0 $nearby] { lappend candidates [lindex $entry 1] }

  set chosen ""
  foreach net $candidates {
    if {[sink_count $net] < 8} { set chosen $net; break }
  }
  if {$chosen eq ""} { error "[$macro getName]/$pin: no leaf of $port with room" }
  $iterm connect $chosen
  puts $listing "[$macro getName]/$pin [$chosen getName] sinks [sink_count $chosen] capture [[lindex $capture 0] getName]"
}
close $listing

# The tree is built, so the SDC is read again: clocks become propagated and the port budgets count
# from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc [file join $project_dir constraints jd_top.flow.sdc]
estimate_parasitics -placement
report_corners cts_tree
require_plausible_hold

# timing repair, both corners
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose

set before_hold [dict create]
foreach inst [$block getInsts] { dict set before_hold [$inst getName] 1 }
repair_timing -hold -hold_margin 0.05 -verbose

# hold cells in front of SRAM inputs
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} { incr added }
}
set on_sram [dict create]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    for {set depth 0} {$depth < 20} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq ""} break
      set cell [$driver getInst]
      if {[dict exists $before_hold [$cell getName]]} break
      dict set on_sram [$cell getName] 1
      set input ""
      foreach candidate [$cell getITerms] {
        if {[$candidate isInputSignal]} { set input $candidate }
      }
      if {$input eq ""} break
      set net [$input getNet]
    }
  }
}
set on_sram [dict size $on_sram]
puts "hold cells added $added, of them on SRAM inputs $on_sram"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners cts

# read data of each SRAM, from the wrapper's register to its functional capture, at the slow corner
set figures [open [file join $build_dir cts_sram.txt] w]
puts $figures "hold cells added $added, of them on SRAM inputs $on_sram"
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set registers {}
  foreach data [$macro getITerms] {
    if {[string match *_DOUT* [[$data getMTerm] getName]]} {
      foreach register [registers_after [$data getNet]] { lappend registers [get_cells [$register getName]] }
    }
  }
  if {$registers eq ""} continue
  # shift paths are left out, because scan_en is free in the flow's constraints
  set path ""
  foreach candidate [find_timing_paths -from $registers -path_delay max -scenes slow -sort_by_slack -group_path_count 200 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $candidate endpoint]]
    if {![string match */SCD $endpoint] && ![string match scan_out* $endpoint]} { set path $candidate; break }
  }
  if {$path eq ""} continue
  puts $figures [format "%-14s read register to capture, slow setup slack %.3f ns, endpoint %s" \
    [$macro getName] [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $figures

save_stage cts
