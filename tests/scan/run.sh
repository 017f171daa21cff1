#!/bin/bash
set -eo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/flow/final.v}
chains=${2:-build/flow/scan_chains.txt}
work=build/backend/scan
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for file in "$netlist" "$chains" "$lib"; do
  [ -f "$file" ] || { echo "FAIL scan shift: $file is missing"; exit 1; }
done
mkdir -p $work

# cell models from the kit's Liberty functions
yosys -q -p "read_liberty -ignore_miss_func $lib; write_verilog -noattr $work/cells.v"

# one length per chain, from the stitching listing
lengths=()
for k in 0 1 2 3 4 5 6 7 8; do
  length=$(awk -v k=$k '$1 == "chain" && $2 == k { print $3 }' "$chains")
  [ -n "$length" ] || { echo "FAIL scan shift: no chain $k in $chains"; exit 1; }
  lengths+=(+length$k=$length)
done

iverilog -g2012 -DFUNCTIONAL -o $work/scan_tb.vvp -s scan_tb \
  tests/scan/scan_tb.sv tests/scan/sg13g2_slgcp_1.v $work/cells.v \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  "$netlist"
timeout 1800 vvp -n $work/scan_tb.vvp "${lengths[@]}" | tee $work/scan.log
grep -q "^PASS scan shift" $work/scan.log
