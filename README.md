# Juniata-JD

Juniata-JD is the Kalman channel tracker and joint detector of a TD-SCDMA handset modem. For every downlink timeslot it buffers the received chips, estimates the taps of the 8 midamble shifts by least squares, tracks them with a Kalman filter, removes the midamble from the chips that the data fields share with it, builds the banded system matrix of up to 16 codes, factors it by block Cholesky and detects both data fields by matched filtering and forward and back substitution. Every multiply runs on three complex multiply-accumulate lanes fed through an operand crossbar from 15 SRAM macros. The block is built flat in IHP SG13G2, closed at 133 MHz, and raised to 138 MHz by timing ECO rounds on the routed database.

![routed layout](runs/layout.png)

Neither stepping is signed off. The latest database of the 133 MHz stepping, trial F, holds the RTL of commit 37b155e, placed and routed by the flow of commit d46b838, which places every SRAM read-data register beside its macro and repairs the clock tree stage's hold on a global route, and repaired by the post-route stage of commit 15ec841 (run records Read registers beside their macros, Timing repair stage on the routed database). A complete `signoff run` at commit 83791a6 passed 27 checks and judged it SIGNOFF FAIL only because the `clocks` row of `signoff/pending` no longer had a miss to cover, so that row is removed. Slack and electrical stay open with their rows there. The checks that pass include function on the RTL and both netlists, coverage, mutants, equivalence, the RTL proof, crossings, clocks, power, IR drop, routing, antennas, DRC and LVS. The project's own checks pass on it too. Setup misses by 0.649 ns at the slow corner over 34 endpoints, where single-size gates and the smallest fanout buffers of the crossbar drive long wires across the hub, and 33 slew and 7 capacitance limits are missed. Hold passes in both modes, and the `scan` port skew, which the earlier database of ba98894 missed, now passes.

The post-route stage now gets the guides of the nets that it reroutes from a full global route, which leaves every routed net alone, and each rerouted net keeps the guides that it was first routed in. Before this change the incremental global route had also stripped the wires of about a thousand untouched nets, and the stage did not route on trial F.

The first ECO round at 138 MHz ran on the final database of ba98894 with that stage and routed clean. It took setup against 7.246 ns from -1.108 ns to -0.669 ns with 69 cells added, 157 resized and 100 moved (0.09%). Its sign-off was run only for slack, electrical and clocks (run record ECO rounds). The table gives the figures of trial F unless a row names another.

| Target | Specification | 133 MHz stepping | 138 MHz stepping | Run, commit |
| --- | --- | --- | --- | --- |
| Fully loaded slot, 16 codes, tracked | at most 89,775 cycles | 73,956 cycles | same RTL | `signoff run`, trial F (83791a6) |
| Testbench on RTL and on both netlists | every run passes | every run passes on the RTL and on both netlists of trial F, the kalman run with its exact cycle count | not run | `signoff run`, trial F (83791a6) |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30 (one proved equivalent), 17 of 20 (one set aside), on cf6b6cf and again in the sign-off of trial F, whose kalman run catches the early KAL clash mutant by its exact cycle count; the five that survive (the correlator's reset copy in test mode, its read request without the ready term, the abort term of the front end's slot drop, the MF match of the sequencer's term update and a lane's clock-gate busy term) change nothing that a port or a later read sees, by the readings in run record Mutant survivors of 37b155e, which are not proofs, so they have no test | not run | `signoff run --only lock,design,bench,coverage,mutants`, cf6b6cf; `signoff run`, trial F (83791a6) |
| Cells | planned 90,000, synthesis at most 1.5 times | 97,973 at synthesis, 111,399 placed | | `signoff run`, trial F (83791a6) |
| Core clock, setup at the slow corner | 133 MHz (7.518 ns) and 138 MHz (7.246 ns), no negative slack | WNS -0.649 ns, TNS -8.6 ns over 34 endpoints: not met (ba98894: -0.836 ns, -3.4 ns over 17) | trial F reads -0.921 ns, TNS -31.1 ns against 7.246 ns in the flow's extraction; round 1 on ba98894 reached -0.669 ns, TNS -5.2 ns in sign-off: not met | `signoff run`, trial F (83791a6); final report, trial F; `signoff run --only slack,electrical,clocks`, round 1 |
| Setup after placement, slow corner | within 0.38 ns of zero (5% of the period) | -0.32 ns on 0a65da5; -0.38 ns on 37b155e, with the read registers beside their macros | | placement stage, 0a65da5; `.ci/run`, 22824d8 |
| Hold at every corner | no negative slack | passes in both modes, +0.041 ns at the fast corner in the flow's final report | round 1: passes, +0.024 ns | `signoff run`, trial F (83791a6); `signoff run --only slack`, round 1 |
| Clock-domain crossings | every crossing listed and synchronized | passes | | `signoff run`, trial F (83791a6) |
| Die area | at most 5,535,360 um2 | 5,535,360 um2 (2,976 x 1,860 um) | frozen | `signoff run`, trial F (83791a6) |
| Utilization of the rows | 52%, final database within 3 points | 52.6% (1,791,103 um2 of cells in 3,404,308 um2 of rows) | | floorplan check, trial F |
| Router markers, antennas | none | 0, 0 (two antenna rounds in routing, one in the post-route stage) | round 1: 0 router markers | `signoff run`, trial F (83791a6) |
| Static IR drop per rail | at most 3% | 0.42% (4.99 mV) on VDD, 0.46% (5.50 mV) on VSS, at 126.6 mW on the workload (46.8 mW in the clock tree) | | `signoff run`, trial F (83791a6) |
| DRC | no marker | 0 markers (density not checked) | | `signoff run`, trial F (83791a6) |
| LVS | clean | passes | | `signoff run`, trial F (83791a6) |
| Slew, capacitance, fanout | Liberty's limits | 33 slew and 7 capacitance misses at the slow corner, fanout passes: not met | round 1: 30 slew and 17 capacitance misses | `signoff run`, trial F (83791a6); round 1 |
| Clock-pin slew at typical | at most 150 ps | passes | | `signoff run`, trial F (83791a6) |
| Port register skew | 0.5 ns in `func`, 1.2 ns in `scan` | both pass (ba98894 missed `scan` by 0.148 ns at one register) | round 1, on the tree of ba98894: `scan` 1.349 ns at one register, not met | `signoff run`, trial F (83791a6); round 1 |
| Scan shift, four-state reset, floorplan targets | pass | pass (nine chains shifted, no unknown control output after reset, floorplan check at 52.6%) | not run | own checks of `make signoff`, run one at a time on the final database of trial F |
| ECO rounds | at most 2% of instances moved, 3% of cell area added | | round 1 on ba98894: 69 added, 157 resized, 100 moved (0.09%), 613 nets routed again; its area goal was not judged | run record ECO rounds |

## Using the repository

| Command | What it does |
| --- | --- |
| `make` | synthesis, floorplan, scan, power grid and placement (`build/flow/place.odb`) |
| `make ci` | the landing checks, run by `.ci/run`: `signoff` on lock, design, bench and mutants, the flow through placement with its checks, `signoff --early` on the placed database and the floorplan check |
| `make bench` | every run of the top-level testbench, as the sign-off tool builds it |
| `make unit` | the unit benches of the lanes, pivot unit, chip buffer, decoder and formatter |
| `make vectors` | the testbench vectors from the reference model |
| `make cts route eco final gds` | the back end of the 133 MHz stepping from placement to GDS (`build/flow`); detailed routing keeps the router's database after every pass (`build/flow/route_passes`), and a stopped run goes on from the newest one |
| `make eco` | the post-route repair stage on the routed database (`eco.odb`), which the final stage reads |
| `make eco-rounds eco-final eco-gds` | the 138 MHz stepping: the rounds in `eco/` applied in order to a copy of the 133 MHz final database (`build/eco`) |
| `make handoff` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC of both steppings in `build/handoff` |
| `make signoff` | both steppings from a clean checkout to GDS, then `signoff run` on `signoff/jd_top.toml` and `signoff/jd_top_eco.toml` and the project's own checks on both layouts |

The test command is `make ci`. Sign-off is the installed `signoff` command (read `signoff help`), configured in `signoff/jd_top.toml` for 133 MHz and `signoff/jd_top_eco.toml` for 138 MHz, which both include the specification's limits in `signoff/jd_top.limits.toml`. Only its verdict SIGNOFF PASS signs the design off. Items that are not met stand in `signoff/pending` with their figures and reasons. `make signoff` also runs the project's own checks on the final layout, which the command does not make: a scan shift simulation through all nine chains (`tests/scan`), a four-state Icarus simulation in which no control output may be unknown after reset (`tests/xprop`), and the floorplan check (`flow/scripts/check_floorplan.tcl`: utilization, keep-out, pin sides, macro orientation, chains, routing layers and supplies). Each of them is listed as a `[[fault]]` in the configuration and fails on a damaged input. The constraints set no slew limit on clock paths, so there is no own clock-slew check.

The tools are the ones installed on the build machine: Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts for synthesis, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and is never committed.

## Documents

The specification is in `doc/` (start at the Index). The Interface specification defines what is seen at the ports and registers, the Arithmetic and Algorithm specifications define every result bit for bit, and the reference model `model/jd_model.py` follows them. Run records are in `runs/`.
