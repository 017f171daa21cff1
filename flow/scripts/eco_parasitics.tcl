source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] extract_corners.tcl]
set ::clock_tree_built 1
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco"}]
set eco_sdc [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : "flow"}]
open_stage $eco_input $eco_sdc
set_thread_count [expr {[info exists ::env(BACKEND_THREADS)] ? $::env(BACKEND_THREADS) : $thread_count}]

# Extraction drops the router's patches, so it runs in a session of its own that saves nothing.
write_corner_spefs ${eco_output}_before
