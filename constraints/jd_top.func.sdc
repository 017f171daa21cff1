set core_period 7.518
set fe_period 97.656
set chip_input_delay 39.0
set test_level 0
set scan_enable_level 0

source [file join [file dirname [info script]] jd_top.common.sdc]
