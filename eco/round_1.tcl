# first round at 138 MHz
# Sizing works over the worst endpoints against 7.246 ns in three passes of the stage's loop, so that
# the cells moved stay far below 2% of the base's instances. Buffering on the routed wires is left
# out, as in the post-route repair stage of the base.
set eco_setup_rounds 3
set eco_sizing_endpoints 300
set eco_setup_passes 20
set eco_setup_margin 0.08

# The resizer's first setup move crashed the tool in the global router's callback
# (GlobalRouter::addDirtyNet) on trial J's base, where no repair before it inserts a buffer. An
# empty incremental global route first sets up the router's nets and leaves every wire in place.
proc eco_round_step {block dont_use} {
  global_route -start_incremental
  global_route -end_incremental
}
