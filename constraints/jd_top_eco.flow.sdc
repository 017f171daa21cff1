set core_period 7.246
set fe_period 97.656
set chip_input_delay 39.0

# test_mode and scan_en as in the base stepping's flow constraints
set test_level 0
set scan_enable_level ""

source [file join [file dirname [info script]] jd_top.common.sdc]

set_clock_uncertainty -setup 0.226 [get_clocks core_clk]

set scan_period 40.0
set_max_delay [expr {0.5 * $scan_period}] -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks fe_clk]
