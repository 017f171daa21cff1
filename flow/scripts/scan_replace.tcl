source [file join [file dirname [info script]] load.tcl]
open_stage floorplan

set block [ord::get_db_block]

# Runs before the power grid, because scan_replace crashes on this kit once the grid exists.
# Only the flip-flops are swapped here; the chains are stitched by placement later.
set_dft_config -max_chains [expr {$core_chains + $fe_chains}] -clock_mixing no_mix
scan_replace

set scan_enable [[$block findBTerm scan_en] getNet]
set scan_cells 0
set plain_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in [dict values $scan_swap]} {
    [$inst findITerm SCE] connect $scan_enable
    incr scan_cells
  } elseif {$master in [dict keys $scan_swap]} {
    incr plain_cells
  }
}
puts "scan flip-flops $scan_cells, plain flip-flops $plain_cells"
if {$plain_cells > 0} { error "$plain_cells flip-flops were not replaced" }

save_stage scan
