# Wire figures fitted to this block's extraction with the platform's rcx_patterns.rules, and scaled
# per corner as the sign-off parasitics are, 1.12 slow and 0.88 fast. Resistance is nominal at both
# corners. Units are kohm/um and pF/um.

# routing layers
# Metal3 to Metal5 take the fit over the nets of the worst setup paths, which cross the hub where the
# tracks beside them are fuller than the block's average. Metal2 takes the fit over every signal net
# and lies below its extracted 0.159 fF/um, because global route counts each pin-access stub to a
# gcell centre and its Metal2 guides are 1.3 to 2.4 times the routed Metal2 length.
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer resistance capacitance} {
    Metal1 6.875e-4 1.76e-4
    Metal2 4.4e-4 1.15e-4
    Metal3 4.4e-4 1.56e-4
    Metal4 4.4e-4 1.92e-4
    Metal5 4.4e-4 2.03e-4
  } {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $corner
  }

  foreach {via resistance} {Via1 0.020 Via2 0.020 Via3 0.020 Via4 0.020 TopVia1 0.004 TopVia2 0.0022} {
    set_layer_rc -via $via -resistance $resistance -corner $corner
  }

  # placement, per um of Steiner tree
  # The signal figures are those of nets over 100 um, with their vias and their 15% of routed length
  # over the Steiner length folded in, because only those nets add wire delay to a path.
  set_wire_rc -signal -resistance 1.86e-3 -capacitance [expr {2.12e-4 * $scale}] -corner $corner
  set_wire_rc -clock -resistance 2.56e-3 -capacitance [expr {1.69e-4 * $scale}] -corner $corner
}
