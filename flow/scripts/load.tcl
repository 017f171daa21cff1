set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set project_dir [file dirname $flow_dir]
set build_dir [file join $project_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]]
source [file join $flow_dir settings.tcl]

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count [expr {[info exists ::env(BACKEND_THREADS)] ? $::env(BACKEND_THREADS) : $thread_count}]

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

# buffers of the setup repair in series on single-sink nets, removed
proc remove_rebuffer_chains {} {
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    foreach net [list [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]] {
      if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} continue
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other ne $inst && [string match *rebuffer* [$other getName]]} { lappend chain [$inst getName] }
      }
    }
  }
  set chain [lsort -unique $chain]
  puts "removing [llength $chain] buffers of rebuffer chains"
  if {[llength $chain] == 0} { return 0 }

  # The database's names escape the brackets of the lane instances, which remove_buffers and a list
  # given to get_cells do not find, so each cell is looked up alone. An empty argument would strip
  # every buffer.
  set cells {}
  foreach name $chain { lappend cells {*}[get_cells $name] }
  if {[llength $cells] != [llength $chain]} {
    error "[llength $cells] of [llength $chain] rebuffer cells found"
  }
  remove_buffers {*}$cells
  return [llength $chain]
}
