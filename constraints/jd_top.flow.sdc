set core_period 7.518
set fe_period 97.656
set chip_input_delay 39.0

# scan_en stays free, so that placement and repair see the shift paths
set test_level ""

source [file join [file dirname [info script]] jd_top.common.sdc]

# test_mode is 0 in func and reaches only reset bypasses, SRAM disables and clock-gate enables. Left
# free after the clock tree, its port budget counts from the late core clock and fails against the
# early clock gates by 6 ns, so the flow holds it at its func value. The scan mode times it at 1.
set_case_analysis 0 [get_ports test_mode]

# scan_en is timed as a core input with the command budget. The front-end chain's registers capture
# it on the unrelated fe_clk, so those paths keep a bound of one core period and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks fe_clk]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks fe_clk]
