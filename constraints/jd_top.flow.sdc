set core_period 7.518
set fe_period 97.656
set chip_input_delay 39.0

# test_mode stays free as well, because a net held constant by case analysis is never repaired, and
# its tree to the SRAM wrappers reached 4.1 ns of slew. It is static within a mode, and both sign-off
# modes hold it by case analysis, so the flow bounds its paths like those of scan_en and checks no hold
# from it. Timed with the command budget from the late core clock, it failed against the early clock
# gates by 6 ns.
set test_level ""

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
set_max_delay [expr {0.5 * $scan_period}] -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# SRAM data, mask and enable inputs are repaired with 0.1 ns more hold than sign-off asks, because
# routing added up to 0.08 ns of hold miss at those pins after the last repair before it
set sram_clock_pins {}
foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
  foreach pin [get_pins -of_objects $sram] {
    if {[string match *_CLK [get_property $pin lib_pin_name]]} { lappend sram_clock_pins $pin }
  }
}
set_clock_uncertainty -hold 0.15 $sram_clock_pins
