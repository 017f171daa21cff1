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

# scan_en changes only between shift and capture, on the 25 MHz scan clock, and both sign-off modes
# hold it constant. Timed with the command budget at 133 MHz, its tree of 9,000 loads took every
# setup repair pass after the clock tree, so its paths are bounded by the scan period instead. Hold
# stays checked in the core, and the front-end chain captures it on the unrelated fe_clk.
set scan_period 40.0
set_max_delay $scan_period -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks fe_clk]
