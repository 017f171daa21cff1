set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set project_dir [file dirname $flow_dir]
set build_dir [file join $project_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]]
source [file join $flow_dir settings.tcl]

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count $thread_count

proc read_libraries {} {
  global platform_dir sram_dir sram_1p sram_2p
  define_corners slow fast
  read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach sram [list $sram_1p $sram_2p] {
    read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
  }
}

# The constraints are a mode of constraints/ or the path of an SDC file.
proc open_stage {stage {sdc flow}} {
  global build_dir project_dir platform_dir flow_dir
  read_libraries
  read_db [file join $build_dir $stage.odb]
  if {[string match *.sdc $sdc]} {
    read_sdc [file join $project_dir $sdc]
  } else {
    read_sdc [file join $project_dir constraints jd_top.$sdc.sdc]
  }
  source [file join $flow_dir scripts wire_rc.tcl]
}

proc save_stage {stage} {
  global build_dir
  write_db [file join $build_dir $stage.odb.tmp]
  file rename -force [file join $build_dir $stage.odb.tmp] [file join $build_dir $stage.odb]
}

# detailed route and antenna repair
# Each repair reroutes the nets that got a diode, so the loop ends after three rounds.
proc route_with_antennas {drc_report} {
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set rounds 0
  while {[check_antennas] > 0 && $rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    incr rounds
  }
  return $rounds
}

proc router_markers {drc_report} {
  set markers 0
  if {[file exists $drc_report]} {
    set report [open $drc_report]
    foreach line [split [read $report] \n] {
      if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $report
  }
  return $markers
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set clock_input [$inst findITerm CLK]
    if {$clock_input eq "NULL"} { set clock_input [$inst findITerm A] }
    if {$clock_input eq "NULL"} break
    set net [$clock_input getNet]
  }
  return ""
}

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach bterm [$net getBTerms] { return port:[$bterm getName] }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} { return [$candidate getInst] }
  }
  return ""
}

# every scan flip-flop with its chain group, core or fe
proc scan_domains {block} {
  global scan_swap
  set domain [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [dict values $scan_swap]} continue
    set root [clock_root [$inst findITerm CLK]]
    switch -- $root {
      core_clk { dict set domain $inst core }
      fe_clk { dict set domain $inst fe }
      default { error "[$inst getName] is clocked from '$root'" }
    }
  }
  return $domain
}

# A first stage samples a reset port or a register of the other domain.
proc first_stages {domain} {
  set found [dict create]
  dict for {inst group} $domain {
    set source [driver_of [$inst findITerm D]]
    if {[string match port:*_rst_n $source]
        || [string match *sync_stage0* [$inst getName]]
        || ($source ne "" && [dict exists $domain $source] && [dict get $domain $source] ne $group)} {
      dict set found $inst 1
    }
  }
  return $found
}

# Setup repair can string dozens of its own rebuffer cells in series on one net, each of fanout one,
# and then fail on that path. The chains are taken out whole before the next repair.
proc remove_buffer_chains {block {min_length 3}} {
  set buffers [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    if {![string match *rebuffer* [$inst getName]]} continue
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    dict set buffers [$inst getName] $inst
  }
  set next [dict create]
  set previous [dict create]
  dict for {name inst} $buffers {
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [[$iterm getInst] getName] }
    }
    if {[llength $loads] == 1 && [dict exists $buffers [lindex $loads 0]]} {
      dict set next $name [lindex $loads 0]
      dict set previous [lindex $loads 0] $name
    }
  }
  set chained {}
  set chains 0
  dict for {name inst} $buffers {
    if {[dict exists $previous $name] || ![dict exists $next $name]} continue
    set chain [list $name]
    while {[dict exists $next [lindex $chain end]]} { lappend chain [dict get $next [lindex $chain end]] }
    if {[llength $chain] >= $min_length} {
      lappend chained {*}$chain
      incr chains
    }
  }
  puts "buffer chains of $min_length or more: $chains, with [llength $chained] buffers"
  if {[llength $chained] > 0} {
    remove_buffers {*}[lmap name $chained { sta::find_instance $name }]
  }
  return [llength $chained]
}
