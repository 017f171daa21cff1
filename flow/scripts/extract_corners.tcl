# The kit's extraction rules are nominal only. The slow and fast files scale the capacitance by the
# spread of the kit's other rule sets, as sign-off does, and keep the nominal resistance.
proc write_corner_spefs {prefix} {
  global build_dir platform_dir
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set nominal [file join $build_dir $prefix.spef]
  write_spef $nominal
  set source [open $nominal]
  set text [read $source]
  close $source
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set target [open [file join $build_dir ${prefix}_$corner.spef] w]
    puts -nonewline $target [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $target
  }
}
