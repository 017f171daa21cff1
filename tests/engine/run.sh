#!/bin/sh
# engine bench: one slot per vector set, checked against model/jd_model.py
set -e
cd "$(dirname "$0")/../.."
out=build/engine
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $out

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-SPECIFYIGN \
  -DFUNCTIONAL --timescale 1ns/1ps --top-module jd_engine_tb -Mdir $out/obj -o engine_tb \
  $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
  rtl/jd_pkg.sv rtl/jd_kalman.sv rtl/jd_sequencer.sv rtl/jd_crossbar.sv rtl/jd_correlator.sv rtl/jd_lane.sv rtl/jd_rsqrt.sv \
  rtl/jd_sram_1p.sv rtl/jd_clock_gate.sv \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tests/engine/jd_engine_tb.sv > $out/verilator.log 2>&1

status=0
run() {
  name=$1
  shift
  python3 tests/engine/make_vectors.py --out $out/$name "$@" > /dev/null
  $out/obj/engine_tb +vec=$out/$name | grep -v "^- " > $out/$name.log || true
  grep -v MISMATCH $out/$name.log | sed "s/^/$name: /"
  grep -q " 0 failed" $out/$name.log || status=1
}

run codes16 --codes 16 --seed 18
run codes5 --codes 5 --seed 7
run codes1 --codes 1 --seed 3
# floor above the smallest pivots, so CHOL clamps some of them
run pivots --codes 16 --seed 18 --floor 1100
# tracked slot 0 from the p0 prior: the whole slot, KAL included
run tracked --codes 16 --seed 18 --track 0
exit $status
