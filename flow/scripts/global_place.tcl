source [file join [file dirname [info script]] load.tcl]
open_stage pdn

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Timing-driven mode stays off, since it fails on this kit with scan flip-flops.
global_placement -density $place_density -routability_driven

# The detailed placer takes a partial blockage for a full one and would then fail on the wrapper
# registers in the channels, so the caps are removed once the cells have their places.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} { odb::dbBlockage_destroy $blockage }
}

save_stage gplace
