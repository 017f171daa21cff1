source [file join [file dirname [info script]] load.tcl]
open_stage stitch

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
estimate_parasitics -placement

# port buffers and electrical repair
buffer_ports -inputs -outputs
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
save_stage place
