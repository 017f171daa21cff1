# first round at 138 MHz
# Sizing works over the worst endpoints against 7.246 ns in three passes of the stage's loop, so that
# the cells moved stay far below 2% of the base's instances. Buffering on the routed wires is left
# out, as in the post-route repair stage of the base.
set eco_setup_rounds 3
set eco_sizing_endpoints 300
set eco_setup_passes 20
set eco_setup_margin 0.0
