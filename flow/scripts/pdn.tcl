source [file join [file dirname [info script]] load.tcl]
open_stage scan

# supplies of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the block pins on TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset $tm2_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The SRAM supply pins run upright on Metal4, which the core grid never reaches.
# Metal5 straps cross them and join the TopMetal1 stripes above.
define_pdn_grid -name sram -macro -cells [list $sram_1p $sram_2p] -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Each via stack from TopMetal1 down to a rail cuts Metal2 to Metal5. Under the cluster of address,
# enable and clock pins at the middle of a macro's pin edge, a stack in the first rows of the channel
# took the last vertical track (2 overflows beside u_tp), so those stacks are removed. The rails there
# are fed from the neighbouring stacks, one strap pitch away.
set block [ord::get_db_block]
proc control_span {master} {
  set low ""
  set high ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || [regexp {_(DIN|DOUT|BM)} [$mterm getName]]} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {$low eq "" || [$box xMin] < $low} { set low [$box xMin] }
        if {$high eq "" || [$box xMax] > $high} { set high [$box xMax] }
      }
    }
  }
  return [list $low $high]
}
proc via_bottom_layer {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} { set via [$sbox getBlockVia] }
  return [[$via getBottomLayer] getName]
}
set clear_regions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lassign [control_span $master] low high
  set box [$inst getBBox]
  set lx [expr {[$box xMin] + $low - round($pin_cluster_margin * 1000)}]
  set ux [expr {[$box xMin] + $high + round($pin_cluster_margin * 1000)}]
  set depth [expr {round(($macro_halo + $pin_cluster_depth) * 1000)}]
  if {[$inst getOrient] eq "MX"} {
    lappend clear_regions [list $lx [$box yMax] $ux [expr {[$box yMax] + $depth}]]
  } else {
    lappend clear_regions [list $lx [expr {[$box yMin] - $depth}] $ux [$box yMin]]
  }
}
set stack_layers {Metal2 Metal3 Metal4 Metal5}
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        if {[via_bottom_layer $sbox] eq "TopMetal1"} continue
      } elseif {[[$sbox getTechLayer] getName] ni $stack_layers} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      foreach region $clear_regions {
        lassign $region lx ly ux uy
        if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
puts "$removed via and pad shapes of the grid removed under the macros' control pins"

save_stage pdn
