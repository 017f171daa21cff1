source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] abstract_keepout.tcl]
set corner $::env(VIEW_CORNER)
set_thread_count [expr {[info exists ::env(BACKEND_THREADS)] ? $::env(BACKEND_THREADS) : $thread_count}]

# One corner a session: with both loaded, the fast view takes the slow clock-to-output.
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_files $corner] cell_view sram_view
read_liberty $platform_dir/lib/$cell_view.lib
foreach sram [list $sram_1p $sram_2p] {
  read_liberty $sram_dir/lib/${sram}_$sram_view.lib
}
read_db [file join $build_dir final.odb]
read_spef [file join $build_dir final_$corner.spef]

# The integrating level counts its own driver at each input, so the view is written without the
# block's driving cells to avoid counting it twice.
rename set_driving_cell block_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc [file join $project_dir [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "constraints/jd_top.func.sdc"}]]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name jd_top_$corner -cell_name jd_top [file join $build_dir jd_top_$corner.lib]
if {$corner eq "slow"} {
  set lef [file join $build_dir jd_top.lef]
  write_abstract_lef -bloat_occupied_layers $lef

  open_keepout $lef $die_width $die_height $keepout_width $keepout_height $keepout_layers
}
