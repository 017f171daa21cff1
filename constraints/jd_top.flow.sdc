set core_period 7.518
set fe_period 97.656
set chip_input_delay 39.0

# test_mode is 0 in func and reaches only reset bypasses, SRAM disables and clock-gate enables. Left
# free after the clock tree, its port budget counts from the late core clock and fails against the
# early clock gates by 6 ns, so the flow holds it at its func value. The scan mode times it at 1.
set test_level 0

# scan_en stays free, so that placement and repair see the shift paths
set scan_enable_level ""

source [file join [file dirname [info script]] jd_top.common.sdc]

# scan_en changes only between shift and capture, on the 25 MHz scan clock, and the scan mode times
# it there with half the scan period as input delay. Timed with the command budget at 133 MHz, its
# tree of 9,000 loads took every setup repair pass after the clock tree, so the flow bounds its paths
# by the same 20 ns. Hold stays checked in the core, and the front-end chain captures it on the
# unrelated fe_clk.
set scan_period 40.0
set_max_delay [expr {0.5 * $scan_period}] -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks fe_clk]

# SRAM data, mask and enable inputs are repaired with 0.1 ns more hold than sign-off asks, because
# routing added up to 0.08 ns of hold miss at those pins after the last repair before it
set sram_clock_pins {}
foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
  foreach pin [get_pins -of_objects $sram] {
    if {[string match *_CLK [get_property $pin lib_pin_name]]} { lappend sram_clock_pins $pin }
  }
}
set_clock_uncertainty -hold 0.15 $sram_clock_pins
