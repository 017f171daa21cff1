#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

PDK_ROOT="${PDK_ROOT:-/opt/pdk}"
folder="${BENCH_BUILD:-build/bench/rtl}"
period_ns=7.518

# every run of design.json, or the one given as arguments (tb/run.sh +test=kalman +seed=2)
runs=(
  "+test=workload +seed=1"
  "+test=kalman +seed=2"
  "+test=cases +seed=3"
  "+test=core_reset +seed=4"
  "+test=core_reset +seed=8"
  "+test=fe_reset +seed=5"
  "+test=fe_reset +seed=9"
  "+test=reset_min +seed=6"
  "+test=backpressure +seed=7"
  "+test=held_results +seed=11"
  "+test=ls_reload +seed=12"
  "+test=pairing +seed=13"
)
if [ $# -gt 0 ]; then
  runs=("$*")
fi

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

# the clock gate is the only kit cell in the RTL
mkdir -p "$folder"
awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$cells/sg13g2_stdcell.v" > "$folder/cells.v"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --threads 1 -j 2 -O1 --Mdir "$folder/obj" --top-module jd_tb -o bench \
  "$cells/sg13g2_udp.v" "$folder/cells.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  $rtl tb/jd_tb.sv > "$folder/build.log" 2>&1 || { grep -m 5 '%Error' "$folder/build.log"; exit 1; }

status=0
total=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$folder/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$folder/obj/bench" +verilator+seed+1 $args +period_ns=$period_ns > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  [ "$verdict" = "BENCH PASS" ] || status=1
  printf '%-28s %-24s %5.1f s\n' "$name" "${verdict:-no verdict}" "$seconds"
  grep -E '^FIGURE' "$log" || true
done
printf 'total %.1f s\n' "$total"
exit $status
