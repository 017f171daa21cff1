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

for seed in 7; do
  python3 tests/kalman/make_vectors.py --out $out/vec$seed --seed $seed > /dev/null
  $out/obj/kalman_tb +vec=$out/vec$seed | grep -v "^- " | tee $out/run$seed.log
done
