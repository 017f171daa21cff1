# Juniata-JD

Juniata-JD is the Kalman channel tracker and joint detector of a TD-SCDMA handset modem. For every downlink timeslot it buffers the received chips, estimates the taps of the 8 midamble shifts by least squares, tracks them with a Kalman filter, removes the midamble from the chips that the data fields share with it, builds the banded system matrix of up to 16 codes, factors it by block Cholesky and detects both data fields by matched filtering and forward and back substitution. Every multiply runs on three complex multiply-accumulate lanes fed through an operand crossbar from 15 SRAM macros. The block is built flat in IHP SG13G2, closed at 133 MHz, and raised to 138 MHz by timing ECO rounds on the routed database.

![placed layout](runs/layout.png)

The design is not signed off. The RTL of every unit passes its testbench, and the placed database exists at full size, but placed timing misses its target and no run has reached detailed routing, GDS or a complete sign-off yet.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Fully loaded slot, 16 codes, tracked | at most 89,775 cycles | 68,500 cycles | `+test=workload`, `FIGURE slot_cycles`, commit 1d21b41 |
| Testbench | every run passes | 9 of 9 runs | `signoff --only bench` in CI, commit 1d21b41 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 at a72f310; both bars met in CI at 1d21b41 | `signoff --only mutants` |
| Coverage, lines and branches | 90% | 99.1%, 98.5% at a72f310; met in CI at 1d21b41 | `signoff --only coverage` |
| Cells | about 30,000 (planned size 60,000, synthesis at most 1.5 times) | 87,379 with ABC buffers, not met | synthesis, commit 4cfc81a (runs/placement_4cfc81a.rst) |
| Core clock | 133 MHz, WNS at most -0.376 ns when placed | WNS -0.991 ns, TNS -354.7 ns: not met | placement, commit 1d21b41 (runs/placement_1d21b41.rst) |
| Utilization of the area left by macros, halos and keep-out | 52% | 52.1% on 2,880 x 1,800 um | placement, commit 1d21b41 |
| Global route overflow | none | 0, after the clock tree too | runs/floorplan_congestion.rst, runs/backend_second.rst (commit 2f212b7) |
| Crossings, structure, equivalence of the placed netlist | pass | pass | `signoff` on the placed database, commit 4cfc81a |
| Hold after the clock tree | no negative slack | +0.020 ns with 943 hold cells, 86 on SRAM inputs | clock tree, commit 2f212b7 |
| Routing, DRC, LVS, extracted timing, power, IR drop | pass | not yet run | |
| 138 MHz ECO | signed off | not started | |

## Using the repository

| Command | What it does |
| --- | --- |
| `make` | synthesis, floorplan, scan, power grid and placement (`build/flow/place.odb`) |
| `make ci` | the landing checks, run by `.ci/run`: `signoff` on lock, design, bench and mutants, the flow through placement with its checks, `signoff --early` on the placed database and the floorplan check |
| `make bench` | every run of the top-level testbench, as the sign-off tool builds it |
| `make unit` | the unit benches of the lanes, pivot unit, chip buffer, decoder and formatter |
| `make vectors` | the testbench vectors from the reference model |
| `make cts route final gds handoff` | the back end from placement to GDS and the hand-off views |
| `make signoff` | every stage from a clean checkout to GDS, then `signoff run signoff/jd_top.toml` and the project's own checks |

The test command is `make ci`. Sign-off is the installed `signoff` command (read `signoff help`), configured in `signoff/jd_top.toml`, which includes the specification's limits in `signoff/jd_top.limits.toml`. Only its verdict SIGNOFF PASS signs the design off. Items that are not met stand in `signoff/pending` with their figures and reasons.

The tools are the ones installed on the build machine: Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts for synthesis, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and is never committed.

## Documents

The specification is in `doc/` (start at the Index). The Interface specification defines what is seen at the ports and registers, the Arithmetic and Algorithm specifications define every result bit for bit, and the reference model `model/jd_model.py` follows them. Run records are in `runs/`.
