# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fe_clk -period $fe_period [get_ports fe_clk]

set_clock_uncertainty -setup [expr {ceil(30.0 * $core_period) / 1000.0}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {ceil(30.0 * $fe_period) / 1000.0}] [get_clocks fe_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fe_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {core_clk fe_clk}]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test controls
if {$test_level ne ""} {
  # test_mode is static within a mode, 0 in func and 1 in scan shift
  set_case_analysis $test_level [get_ports test_mode]
}
if {$scan_enable_level ne ""} {
  # scan_en is held at 0 in func and left free in scan shift, where it is timed
  set_case_analysis $scan_enable_level [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set fe_arrival [at_mean_arrival fe_clk]

# command interface
set_input_delay {*}$core_arrival -max [expr {0.5 * $core_period}] [get_ports {cmd_data[*] cmd_valid}]
set_input_delay {*}$core_arrival -min 0 [get_ports {cmd_data[*] cmd_valid}]
set_output_delay {*}$core_arrival -max [expr {0.4 * $core_period}] [get_ports cmd_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports cmd_ready]

# result interface
set_input_delay {*}$core_arrival -max [expr {0.5 * $core_period}] [get_ports res_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports res_ready]
set_output_delay {*}$core_arrival -max [expr {0.4 * $core_period}] [get_ports {res_data[*] res_valid}]
set_output_delay {*}$core_arrival -min 0 [get_ports {res_data[*] res_valid}]

# chip stream
set_input_delay {*}$fe_arrival -max $chip_input_delay [get_ports {chip_data[*] chip_valid chip_slot}]
set_input_delay {*}$fe_arrival -min 0 [get_ports {chip_data[*] chip_valid chip_slot}]

# test interface, chains 0 to 7 on core_clk and chain 8 on fe_clk
set_input_delay {*}$core_arrival -max [expr {0.5 * $core_period}] [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$fe_arrival -max [expr {0.5 * $fe_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$fe_arrival -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$core_arrival -max [expr {0.4 * $core_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$fe_arrival -max [expr {0.4 * $fe_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$fe_arrival -min 0 [get_ports {scan_out[8]}]

# resets
set_input_delay {*}$core_arrival -max [expr {0.5 * $core_period}] [get_ports {core_rst_n fe_rst_n}]
set_input_delay {*}$core_arrival -min 0 [get_ports {core_rst_n fe_rst_n}]

# Both resets are asynchronous to every clock. Each port is sampled by its own reset synchronizer in
# func, and test_mode routes it straight to the registers in scan, so its wire is bounded by one core
# period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n fe_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fe_rst_n}]

# crossings between fe_clk and core_clk
set sync_first_stages [get_pins -hierarchical {*sync_stage0_q*/D}]

# The write pointer (Gray coded), the strobe toggle, the restart level and the front-end reset level
# enter the core through two-stage synchronizers, and the busy levels return the same way. Each first
# stage is bounded by one core period, which keeps the settling time close to a full cycle, and has
# no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fe_clk] -to $sync_first_stages
set_false_path -hold -from [get_clocks fe_clk] -to $sync_first_stages
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $sync_first_stages
set_false_path -hold -from [get_clocks core_clk] -to $sync_first_stages

# The strobe record (slot number, half and drop flag) is written with each strobe and held until the
# next one. The core copies it only after the strobe toggle has passed its synchronizer, so the record
# crosses without one. It is bounded like a synchronizer input and has no hold check.
set strobe_record [get_pins -hierarchical {u_chip_buffer/u_writer/record_*/CLK}]
set_max_delay $core_period -ignore_clock_latency -from $strobe_record -to [get_clocks core_clk]
set_false_path -hold -from $strobe_record -to [get_clocks core_clk]
