#!/bin/bash
set -eo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/flow/final.v}
work=build/backend/xprop
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for file in "$netlist" "$lib"; do
  [ -f "$file" ] || { echo "FAIL xprop: $file is missing"; exit 1; }
done
mkdir -p $work

yosys -q -p "read_liberty -ignore_miss_func $lib; write_verilog -noattr $work/cells.v"

iverilog -g2012 -DFUNCTIONAL -o $work/xprop_tb.vvp -s xprop_tb \
  tests/xprop/xprop_tb.sv tests/scan/sg13g2_slgcp_1.v $work/cells.v \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  "$netlist"
timeout 1800 vvp -n $work/xprop_tb.vvp | tee $work/xprop.log
grep -q "^PASS no unknown control output" $work/xprop.log
