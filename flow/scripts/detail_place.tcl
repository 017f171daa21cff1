source [file join [file dirname [info script]] load.tcl]
open_stage stitch

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
estimate_parasitics -placement

# port buffers and electrical repair
# A net held constant by case analysis is never repaired, and the tree of test_mode to the SRAM
# wrappers and clock gates reached 4.1 ns of slew at b41e5dd. The case is lifted for this repair only,
# since a free test_mode opens scan-only reset paths that fail at the core period by 6 ns.
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports test_mode]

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
