include = "signoff/jd_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jd_top.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/jd_top.scan.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chain stitching are added by the flow after synthesis; scan_out is tied low in the RTL"

[power]
workload = "test=workload,seed=1"
# both ends of every TopMetal2 stripe, printed by flow/scripts/power_sources.tcl from the power grid stage
sources.VDD = [["TopMetal2", 2.0, 1788.90], ["TopMetal2", 2974.0, 1788.90], ["TopMetal2", 2.0, 1688.90], ["TopMetal2", 2974.0, 1688.90], ["TopMetal2", 2.0, 1588.90], ["TopMetal2", 2974.0, 1588.90], ["TopMetal2", 2.0, 1488.90], ["TopMetal2", 2974.0, 1488.90], ["TopMetal2", 2.0, 1388.90], ["TopMetal2", 2974.0, 1388.90], ["TopMetal2", 2.0, 1288.90], ["TopMetal2", 2974.0, 1288.90], ["TopMetal2", 2.0, 1188.90], ["TopMetal2", 2974.0, 1188.90], ["TopMetal2", 2.0, 1088.90], ["TopMetal2", 2974.0, 1088.90], ["TopMetal2", 2.0, 988.90], ["TopMetal2", 2974.0, 988.90], ["TopMetal2", 2.0, 888.90], ["TopMetal2", 2974.0, 888.90], ["TopMetal2", 2.0, 788.90], ["TopMetal2", 2974.0, 788.90], ["TopMetal2", 2.0, 688.90], ["TopMetal2", 2974.0, 688.90], ["TopMetal2", 2.0, 588.90], ["TopMetal2", 2974.0, 588.90], ["TopMetal2", 2.0, 488.90], ["TopMetal2", 2974.0, 488.90], ["TopMetal2", 2.0, 388.90], ["TopMetal2", 2974.0, 388.90], ["TopMetal2", 2.0, 288.90], ["TopMetal2", 2974.0, 288.90], ["TopMetal2", 2.0, 188.90], ["TopMetal2", 2974.0, 188.90], ["TopMetal2", 2.0, 88.90], ["TopMetal2", 2974.0, 88.90]]
sources.VSS = [["TopMetal2", 2.0, 1838.90], ["TopMetal2", 2974.0, 1838.90], ["TopMetal2", 2.0, 1738.90], ["TopMetal2", 2974.0, 1738.90], ["TopMetal2", 2.0, 1638.90], ["TopMetal2", 2974.0, 1638.90], ["TopMetal2", 2.0, 1538.90], ["TopMetal2", 2974.0, 1538.90], ["TopMetal2", 2.0, 1438.90], ["TopMetal2", 2974.0, 1438.90], ["TopMetal2", 2.0, 1338.90], ["TopMetal2", 2974.0, 1338.90], ["TopMetal2", 2.0, 1238.90], ["TopMetal2", 2974.0, 1238.90], ["TopMetal2", 2.0, 1138.90], ["TopMetal2", 2974.0, 1138.90], ["TopMetal2", 2.0, 1038.90], ["TopMetal2", 2974.0, 1038.90], ["TopMetal2", 2.0, 938.90], ["TopMetal2", 2974.0, 938.90], ["TopMetal2", 2.0, 838.90], ["TopMetal2", 2974.0, 838.90], ["TopMetal2", 2.0, 738.90], ["TopMetal2", 2974.0, 738.90], ["TopMetal2", 2.0, 638.90], ["TopMetal2", 2974.0, 638.90], ["TopMetal2", 2.0, 538.90], ["TopMetal2", 2974.0, 538.90], ["TopMetal2", 2.0, 438.90], ["TopMetal2", 2974.0, 438.90], ["TopMetal2", 2.0, 338.90], ["TopMetal2", 2974.0, 338.90], ["TopMetal2", 2.0, 238.90], ["TopMetal2", 2974.0, 238.90], ["TopMetal2", 2.0, 138.90], ["TopMetal2", 2974.0, 138.90], ["TopMetal2", 2.0, 38.90], ["TopMetal2", 2974.0, 38.90]]

[[crossing]]
scheme = "other"
modes = ["scan"]
from = ["core_rst_n", "fe_rst_n"]
reason = "in scan shift test_mode routes each reset port straight to its own domain's registers, and the tester holds it steady while both clocks shift"

[[crossing]]
scheme = "synchroniser"
modes = ["scan"]
from = ["u_chip_buffer.u_writer.pointer_gray", "u_chip_buffer.u_writer.receiving", "u_chip_buffer.u_writer.strobe_toggle", "u_chip_buffer.u_writer.restart", "u_chip_buffer.u_tracker.busy"]
reason = "the same two-stage synchronizers as in func; both clocks shift at 25 MHz from the tester"

[[crossing]]
scheme = "other"
modes = ["scan"]
from = ["u_chip_buffer.u_writer.record_number", "u_chip_buffer.u_writer.record_half", "u_chip_buffer.u_writer.record_dropped"]
reason = "the slot record is captured under the synchronized strobe toggle as in func; in scan shift both clocks come from the tester, which changes no record while the core captures"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_sync.sync_stage0_q"]
reason = "asynchronous core reset port, asserted and released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["fe_rst_n"]
to = ["u_fe_reset_sync.u_sync.sync_stage0_q"]
reason = "asynchronous front-end reset port, asserted and released through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_fe_reset_sync.u_sync.sync_stage_q[1]"]
to = ["u_chip_buffer.u_tracker.u_fe_reset_sync.sync_stage0_q"]
reason = "the front-end reset level tells the core that the slot being written is lost; it reaches the core ahead of any pointer value captured after the clear"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_chip_buffer.u_writer.pointer_gray", "u_chip_buffer.u_writer.receiving", "u_chip_buffer.u_writer.strobe_toggle", "u_chip_buffer.u_writer.restart", "u_chip_buffer.u_tracker.busy"]
reason = "ring write pointer in a cyclic Gray code of length 864 (one bit changes per step, the wrap included), single-bit levels and a toggle per slot strobe; the busy levels of the two halves cross back to the front end"

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_chip_buffer.u_writer.record_number", "u_chip_buffer.u_writer.record_half", "u_chip_buffer.u_writer.record_dropped"]
reason = "slot record held stable from the strobe until well after the synchronized strobe toggle enables its capture in the core"

[[fault]]
name = "macro_in_keepout"
needs = ["build/flow/place.odb"]
build = "openroad -no_init -no_splash -exit tests/faults/macro_in_keepout.tcl"
command = "openroad -no_init -no_splash -exit flow/scripts/check_floorplan.tcl"
says = "floorplan check failed"

[[fault]]
name = "scan_enable_cut"
needs = ["build/flow/final.v", "build/flow/scan_chains.txt"]
build = "bash tests/faults/scan_enable_cut.sh"
command = "bash tests/scan/run.sh build/flow/final.v build/flow/scan_chains.txt"
says = "FAIL scan shift"

[[fault]]
name = "core_reset_cut"
needs = ["build/flow/final.v"]
build = "bash tests/faults/reset_cut.sh"
command = "bash tests/xprop/run.sh build/flow/final.v"
says = "FAIL unknown control outputs"

[[fault]]
name = "antenna_diode_cut"
patch = "tests/faults/antenna_diode_cut.patch"
command = "bash tests/antenna/case.sh"
says = "FAIL antenna"
