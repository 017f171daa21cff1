source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] extract_corners.tcl]
set ::clock_tree_built 1
open_stage route
set_thread_count [expr {[info exists ::env(BACKEND_THREADS)] ? $::env(BACKEND_THREADS) : $thread_count}]

# Extraction drops the router's patches, so it runs in a session of its own that saves nothing.
write_corner_spefs eco_before
