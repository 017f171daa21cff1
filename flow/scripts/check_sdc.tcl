source [file join [file dirname [info script]] load.tcl]
set mode $::env(SDC_MODE)
open_stage place $mode

if {![check_setup -verbose]} { error "$mode: check_setup is not clean" }
puts "$mode: check_setup clean"
