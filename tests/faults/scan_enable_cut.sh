#!/bin/bash
# deliberate test bug: ties the scan enable of the final netlist low, so no chain shifts and
# the scan shift simulation must fail
set -eo pipefail
sed "s/(\.A(scan_en),/(.A(1'b0),/" build/flow/final.v > build/flow/final_fault.v
mv build/flow/final_fault.v build/flow/final.v
