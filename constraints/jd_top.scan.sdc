set core_period 40.0
set fe_period 40.0
set chip_input_delay 20.0
set test_level 1

source [file join [file dirname [info script]] jd_top.common.sdc]
