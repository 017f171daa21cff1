set design jd_top
set thread_count 8

# outline
# Frozen at RTL freeze from the first routed database's cell area, for 52% of the placement rows.
set die_width 2976.0
set die_height 1860.0
set core_margin 17.5
set keepout_width [expr {$die_width / 5.0}]
set keepout_height [expr {$die_height / 4.0}]
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# macros
set sram_1p RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_2p RM_IHPSG13_2P_256x32_c2_bm_bist
set pin_channel 100.0
set buffer_channel 80.0
set column_gap 120.0
set macro_halo 10.0
set channel_density 15
set edge_corridor 80.0

# routing
set signal_layers {Metal2 Metal5}
set gcell_size 7.2
set pin_edge_margin 1.0
set track_x_pitch 0.48
set track_y_pitch 0.42

# power grid
set rail_width 0.44
set tm1_width 2.2
set tm1_pitch 75.6
set tm1_offset 13.6
set tm2_width 10.0
set tm2_pitch 100.0
set tm2_offset 20.0
set strap_width 2.0
set strap_pitch 40.0
set strap_offset 10.0
set pin_cluster_margin 5.0
set pin_cluster_depth 15.0

# placement
set place_density 0.60
# A net longer than this is buffered before the clock tree (Floorplan specification, Wire length).
set max_wire_length 1350

# scan
set core_chains 8
set fe_chains 1
set scan_swap {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# timing ECO
# A resized cell that finds no free site this close goes back to its old size. A new cell must
# find one within the wider distance, which spans a macro and its halo, because the resizer can
# put a buffer of a long wire over a macro.
set eco_resize_displacement 20.0
set eco_new_displacement 250.0
set eco_register_displacement 60.0

# electrical repair
# Every driver within 10% of a slew or capacitance limit on the extracted wires is sized up. With
# 5%, rerouting took u_cv3/rdata[32] of trial L from under 0.285 pF to 0.299 pF.
set eco_electrical_share 0.90
# After its routing the stage reads every driver on the new extraction again, sizes or buffers each
# one within that share, places and routes the changed nets again, and fails if a pin is still over
# a limit after eco_electrical_passes such passes.
set eco_electrical_passes 3

# setup repair
# Each sizing round repairs the eco_sizing_endpoints worst endpoints below the margin with at most
# eco_setup_passes passes each. The full repair of the first routed database's 2,166 failing
# endpoints resized 686 to 1,161 cells and routed 2,424 to 3,448 nets again, which the router did
# not finish.
set eco_setup_rounds 2
set eco_sizing_endpoints 100
set eco_setup_passes 20

# The resizer times a sized cell's nets on their old wires, and the router then lays them and their
# neighbours again. Rounds that stopped at the resizer's +0.001 ns read -0.049 ns after routing
# (round 1 on trial K), so sizing goes on to a margin over zero.
set eco_setup_margin 0.05
