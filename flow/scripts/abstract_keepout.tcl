# Opens the keep-out in the obstructions of an abstract LEF written with -bloat_occupied_layers.
proc open_keepout {lef die_width die_height keepout_width keepout_height keepout_layers} {
  # The bloated obstruction of each occupied layer is the whole outline, the keep-out over the fuse
  # bank too, where the block draws nothing below TopMetal2 (Floorplan specification). On each
  # layer of the keep-out it is written again as two rectangles that leave the keep-out open;
  # TopMetal2, whose supply stripes cross the keep-out, stays obstructed over the whole outline.
  set f [open $lef]
  set lines [split [read $f] "\n"]
  close $f
  set keepout_x [expr {$die_width - $keepout_width}]
  set keepout_y [expr {$die_height - $keepout_height}]
  set out {}
  set opened 0
  set in_obstructions 0
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstructions 1 }
    if {[regexp {^\s*END\s*$} $line]} { set in_obstructions 0 }
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {$in_obstructions && $layer in $keepout_layers && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      if {$x1 > $keepout_x && $y1 > $keepout_y} {
        if {$x0 != 0 || $y0 != 0 || $x1 != $die_width || $y1 != $die_height} {
          error "obstruction $x0 $y0 $x1 $y1 reaches into the keep-out and is not the outline"
        }
        lappend out [format "%sRECT  0 0 %g %g ;" $indent $die_width $keepout_y]
        lappend out [format "%sRECT  0 %g %g %g ;" $indent $keepout_y $keepout_x $die_height]
        incr opened
        continue
      }
    }
    lappend out $line
  }
  if {$opened == 0} { error "no obstruction of the outline found in $lef" }
  set f [open $lef w]
  puts -nonewline $f [join $out "\n"]
  close $f
  puts "abstract: keep-out opened on $opened obstruction layers"
}
