set core_period 7.518
set fe_period 97.656
set chip_input_delay 39.0

# scan_en and test_mode stay free, so that placement and repair see the shift and bypass paths
set test_level ""

source [file join [file dirname [info script]] jd_top.common.sdc]
