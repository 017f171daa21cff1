set core_period 40.0
set fe_period 40.0
set chip_input_delay 20.0
set test_level 1

# scan_en is left free, so that its tree to every scan flip-flop and clock gate is timed at the scan
# period, from both clocks' chains
set scan_enable_level ""

source [file join [file dirname [info script]] jd_top.common.sdc]

# scan_en also reaches the front-end chain, which shifts on fe_clk
set_input_delay {*}$fe_arrival -max [expr {0.5 * $fe_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$fe_arrival -min 0 -add_delay [get_ports scan_en]
