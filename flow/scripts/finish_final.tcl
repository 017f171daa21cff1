source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "eco"}]
set_thread_count [expr {[info exists ::env(BACKEND_THREADS)] ? $::env(BACKEND_THREADS) : $thread_count}]

global_connect
save_stage final
write_def [file join $build_dir final.def]

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical [file join $build_dir final.v]

# parasitics
# The kit's extraction rules are nominal only. The slow and fast files scale the capacitance by the
# spread of the kit's other rule sets, as sign-off does, and keep the nominal resistance.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set nominal [file join $build_dir final.spef]
write_spef $nominal
set source [open $nominal]
set text [read $source]
close $source
foreach {corner scale} {slow 1.12 fast 0.88} {
  set target [open [file join $build_dir final_$corner.spef] w]
  puts -nonewline $target [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $target
}
