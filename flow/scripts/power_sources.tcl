# prints the [power] sources of signoff/jd_top.toml: both ends of every TopMetal2 stripe,
# where the chip's grid joins the block
source [file join [file dirname [info script]] load.tcl]
read_db [file join $build_dir pdn.odb]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

foreach net {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
      lappend points [format {["TopMetal2", %.1f, %.2f]} [expr {[$wire xMin] / double($dbu) + 2.0}] $y]
      lappend points [format {["TopMetal2", %.1f, %.2f]} [expr {[$wire xMax] / double($dbu) - 2.0}] $y]
    }
  }
  puts "sources.$net = \[[join $points {, }]\]"
}
