#!/bin/sh
# KAL bench: two slots on one tracked slot, every Kalman value checked against model/jd_model.py
set -e
cd "$(dirname "$0")/../.."
out=build/kalman
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $out

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-SPECIFYIGN \
  -DFUNCTIONAL --timescale 1ns/1ps --top-module jd_kalman_tb -Mdir $out/obj -o kalman_tb \
  $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
  rtl/jd_pkg.sv rtl/jd_kalman.sv rtl/jd_sequencer.sv rtl/jd_crossbar.sv rtl/jd_correlator.sv rtl/jd_lane.sv rtl/jd_rsqrt.sv \
  rtl/jd_sram_1p.sv rtl/jd_clock_gate.sv \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tests/kalman/jd_kalman_tb.sv > $out/verilator.log 2>&1

# reset shifts, then S_tap 10 with a lower SNR
for set in "7 8 15" "11 10 8"; do
  set -- $set
  python3 tests/kalman/make_vectors.py --out $out/vec$1 --seed $1 --tap-shift $2 --snr $3 > /dev/null
  timeout 600 $out/obj/kalman_tb +vec=$out/vec$1 | grep -v "^- " | tee $out/run$1.log
  grep -q "^[0-9]* passed, 0 failed" $out/run$1.log
done
