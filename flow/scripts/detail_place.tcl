source [file join [file dirname [info script]] load.tcl]
open_stage stitch

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
estimate_parasitics -placement

# port buffers and electrical repair
buffer_ports -inputs -outputs
repair_design -max_wire_length $max_wire_length

# setup repair with ideal clocks, ahead of the tree
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

# rebuffer chains look free until legalized, so they are removed, and a pass without buffering repairs the rest
detailed_placement
estimate_parasitics -placement
remove_rebuffer_chains
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -skip_buffering

detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the port, repair and timing buffers
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
save_stage place
