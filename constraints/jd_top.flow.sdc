set core_period 7.518
set fe_period 97.656
set chip_input_delay 39.0

# scan_en and test_mode stay free, so that placement and repair see the shift and bypass paths
set test_level ""

source [file join [file dirname [info script]] jd_top.common.sdc]

# The test controls are timed as core inputs with the command budget. The front-end chain's registers
# capture them on the unrelated fe_clk, so those paths keep a bound of one core period and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks fe_clk]
set_false_path -hold -from [get_ports {scan_en test_mode}] -to [get_clocks fe_clk]
