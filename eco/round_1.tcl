# first round at 138 MHz
# Sizing works over the worst endpoints against 7.246 ns in three passes of the stage's loop, so that
# the cells moved stay far below 2% of the base's instances. Buffering on the routed wires is left
# out, as in the post-route repair stage of the base.
set eco_setup_rounds 3
set eco_sizing_endpoints 300
set eco_setup_passes 20
set eco_setup_margin 0.0

# registers over the capacitance or slew limit
# The stage's electrical sizing leaves every cell with a pin on a clock net alone, so a register that
# drives a long routed wire keeps missing the limit (u_crossbar/halves[51], 308.7 fF against 300 on
# trial I). Such a register takes its next size here. Its clock pin, its place in the tree and, within
# the resize displacement, its site stay as they were. Buffering its output instead cost fast hold.
proc eco_round_step {block dont_use} {
  # The resizer's first setup move crashed the tool in the global router's callback
  # (GlobalRouter::addDirtyNet) on trial J's base, where no repair before it inserts a buffer. An
  # empty incremental global route first sets up the router's nets and leaves every wire in place.
  global_route -start_incremental
  global_route -end_incremental

  set count 0
  foreach inst [electrical_drivers $block] {
    if {![[$inst getMaster] isSequential] || [$inst isDoNotTouch]} continue
    set drives_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set drives_clock 1 }
    }
    if {$drives_clock} continue
    set larger [next_size [$inst getMaster] $dont_use]
    if {$larger eq ""} continue
    replace_cell [$inst getName] [$larger getName]
    incr count
  }
  puts [format "eco register sizing: %d registers sized up; %d slew, %d capacitance misses" $count \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
