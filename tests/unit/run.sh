#!/bin/sh
# usage: tests/unit/run.sh MODULE, for example jd_lane, jd_rsqrt or jd_chip_buffer, or all
set -eu

module=$1

# every unit bench in turn, failing if any fails
if [ "$module" = all ]; then
  status=0
  for bench in "$(dirname "$0")"/jd_*_tb.sv; do
    unit=$(basename "$bench" _tb.sv)
    if output=$(sh "$0" "$unit" 2>&1); then
      verdict=pass
    else
      verdict=FAIL
      status=1
    fi
    echo "$unit: $verdict, $(echo "$output" | grep -E '^[0-9]+ passed, [0-9]+ failed$' | tail -1)"
  done
  exit $status
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${BUILD_DIR:-$root/build/unit}/$module
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# front end, control and wrappers: no vector files, the benches check themselves
case $module in
  jd_sync|jd_reset_sync|jd_clock_gate|jd_sram_1p|jd_sram_2p|jd_chip_buffer|jd_cmd_decoder|jd_formatter)
    sources="$rtl/jd_pkg.sv $rtl/jd_sync.sv $rtl/jd_reset_sync.sv $rtl/jd_clock_gate.sv"
    case $module in
      jd_sram_1p)
        sources="$sources $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $rtl/jd_sram_1p.sv" ;;
      jd_sram_2p)
        sources="$sources $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $rtl/jd_sram_2p.sv" ;;
      jd_chip_buffer)
        sources="$sources $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        sources="$sources $rtl/jd_sram_2p.sv $rtl/jd_chip_writer.sv $rtl/jd_chip_tracker.sv $rtl/jd_chip_buffer.sv" ;;
      jd_cmd_decoder|jd_formatter)
        sources="$sources $rtl/$module.sv" ;;
    esac
    for file in $sources "$cells/sg13g2_stdcell.v" "$root/tests/unit/${module}_tb.sv"; do
      if [ ! -f "$file" ]; then
        echo "missing $file"
        echo "0 passed, 1 failed"
        exit 1
      fi
    done
    mkdir -p "$work"
    verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
      -DFUNCTIONAL --timescale 1ns/1ps --top-module "${module}_tb" --Mdir "$work/obj" -o "${module}_tb" \
      "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" $sources "$root/tests/unit/${module}_tb.sv" \
      > "$work/verilator.log" 2>&1 || { tail -20 "$work/verilator.log"; echo "0 passed, 1 failed"; exit 1; }
    "$work/obj/${module}_tb" "+seed=${SEED:-1}" "+verilator+seed+${SEED:-1}" | tee "$work/sim.log"
    grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/sim.log" | tail -1 | grep -q ' 0 failed$'
    exit
    ;;
esac

for file in "$rtl/jd_pkg.sv" "$rtl/jd_clock_gate.sv" "$rtl/$module.sv" "$cells/sg13g2_stdcell.v"; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

mkdir -p "$work"
python3 "$root/tests/unit/vectors.py" "$module" "$work" --seed "${SEED:-1}"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  --top-module "${module}_tb" --Mdir "$work/obj" -o "${module}_tb" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$rtl/jd_pkg.sv" "$rtl/jd_clock_gate.sv" "$rtl/$module.sv" "$root/tests/unit/${module}_tb.sv" \
  > "$work/verilator.log" 2>&1 || { tail -20 "$work/verilator.log"; echo "0 passed, 1 failed"; exit 1; }

"$work/obj/${module}_tb" "+vectors=$work" | tee "$work/sim.log"

# the simulator prints its own report after the count
grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/sim.log" | tail -1 | grep -q ' 0 failed$'
