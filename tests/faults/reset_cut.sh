#!/bin/bash
# deliberate test bug: ties the core reset port of the final netlist high, so the control
# outputs stay unknown after reset and the four-state simulation must fail
set -eo pipefail
sed "s/(\.A(core_rst_n),/(.A(1'b1),/" build/flow/final.v > build/flow/final_fault.v
mv build/flow/final_fault.v build/flow/final.v
