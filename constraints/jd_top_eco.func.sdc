set core_period 7.246
set fe_period 97.656
set chip_input_delay 39.0
set test_level 0
set scan_enable_level 0

source [file join [file dirname [info script]] jd_top.common.sdc]

# 3% of 7.246 ns would be 0.218 ns, below the specification's floor of 0.226 ns on the core clock,
# so the base stepping's setup uncertainty is kept
set_clock_uncertainty -setup 0.226 [get_clocks core_clk]
