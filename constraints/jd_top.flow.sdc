set core_period 7.518
set fe_period 97.656
set chip_input_delay 39.0

# scan_en and test_mode stay free, so that placement and repair see the shift and bypass paths
set test_level ""

source [file join [file dirname [info script]] jd_top.common.sdc]

# Both test controls are static in every sign-off mode and change only between scan loads, at the
# 40 ns shift period. They get five core cycles for setup, and hold stays at the launching edge.
set_multicycle_path 5 -setup -from [get_ports {scan_en test_mode}]
set_multicycle_path 4 -hold -from [get_ports {scan_en test_mode}]
