source [file join [file dirname [info script]] load.tcl]
open_stage pdn

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Timing-driven mode stays off, since it fails on this kit with scan flip-flops.
global_placement -density $place_density -routability_driven

save_stage gplace
