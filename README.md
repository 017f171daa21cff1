# Juniata-JD

Juniata-JD is the Kalman channel tracker and joint detector of a TD-SCDMA handset modem. For every downlink timeslot it buffers the received chips, estimates the taps of the 8 midamble shifts by least squares, tracks them with a Kalman filter, removes the midamble from the chips that the data fields share with it, builds the banded system matrix of up to 16 codes, factors it by block Cholesky and detects both data fields by matched filtering and forward and back substitution. Every multiply runs on three complex multiply-accumulate lanes fed through an operand crossbar from 15 SRAM macros. The block is built flat in IHP SG13G2, closed at 133 MHz, and raised to 138 MHz by timing ECO rounds on the routed database.

![routed layout](runs/layout.png)

Neither stepping is signed off. The latest database of the 133 MHz stepping holds the RTL of commit 37b155e (the core reset synchronizer's copies as a third stage), routed with the clock tree of commit ba98894, whose clock gates are balanced against the ungated registers, and repaired by the post-route stage of commit 1c597bb (run records Clock gates balanced on the tree, Routed database of ba98894). A complete `signoff run` at commit c9f1fa1 judged it SIGNOFF OPEN: 27 checks pass, among them function on the RTL and both netlists, coverage, mutants, equivalence, the RTL proof, crossings, power, IR drop, routing, antennas, DRC and LVS, and the project's own checks pass on it too. Three checks stay open with their rows in `signoff/pending`. Setup misses by 0.836 ns at the slow corner over 17 endpoints, where small crossbar gates drive long wires to registers beside their loads, one register misses the `scan` port skew limit, and 20 slew and 17 capacitance limits are missed. Hold passes in both modes.

The flow of commit d46b838 places every SRAM read-data register beside its macro and repairs the clock tree stage's hold on a global route. Its layout of the same RTL reached global route with setup at +0.049 ns, hold met at both corners and 1,175 delay cells against 1,613, and routed clean in nine passes. Extracted before the post-route stage it reads -0.763 ns (ba98894: -0.650 ns), with the same crossbar paths worst (run record Read registers beside their macros). It has no final database and is not signed off.

The first ECO round at 138 MHz was started on the earlier database of commit 0a65da5 and had not finished routing when it was stopped (run record ECO rounds). The table gives the figures of the ba98894 database unless a row names another.

| Target | Specification | 133 MHz stepping | 138 MHz stepping | Run, commit |
| --- | --- | --- | --- | --- |
| Fully loaded slot, 16 codes, tracked | at most 89,775 cycles | 73,956 cycles | same RTL | `signoff run`, ba98894 (c9f1fa1) |
| Testbench on RTL and on both netlists | every run passes | every run passes on the RTL and on both netlists of ba98894; every run passes on the RTL at cf6b6cf, with the kalman run's cycle count | not run | `signoff run`, ba98894 (c9f1fa1); `signoff run --only bench`, cf6b6cf |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30 (one proved equivalent), 17 of 20 (one set aside), on cf6b6cf, whose kalman run catches the early KAL clash mutant by its exact cycle count; the five that survive (the correlator's reset copy in test mode, its read request without the ready term, the abort term of the front end's slot drop, the MF match of the sequencer's term update and a lane's clock-gate busy term) change nothing that a port or a later read sees, by the readings in run record Mutant survivors of 37b155e, which are not proofs, so they have no test | not run | `signoff run --only lock,design,bench,coverage,mutants`, cf6b6cf |
| Cells | planned 90,000, synthesis at most 1.5 times | 97,973 at synthesis | | `signoff run`, ba98894 (c9f1fa1) |
| Core clock, setup at the slow corner | 133 MHz (7.518 ns) and 138 MHz (7.246 ns), no negative slack | WNS -0.836 ns, TNS -3.4 ns over 17 endpoints: not met | the 133 MHz layout of ba98894 reads -1.108 ns, TNS -19.4 ns against 7.246 ns in the flow's extraction: not met; no round finished | `signoff run`, ba98894 (c9f1fa1); post-route stage, ba98894 |
| Setup after placement, slow corner | within 0.38 ns of zero (5% of the period) | -0.32 ns on 0a65da5; -0.38 ns on 37b155e, with the read registers beside their macros | | placement stage, 0a65da5; `.ci/run`, 22824d8 |
| Hold at every corner | no negative slack | passes in both modes, +0.021 ns at the fast corner | not run | `signoff run`, ba98894 (c9f1fa1) |
| Clock-domain crossings | every crossing listed and synchronized | passes | | `signoff run`, ba98894 (c9f1fa1) |
| Die area | at most 5,535,360 um2 | 5,535,360 um2 (2,976 x 1,860 um) | frozen | `signoff run`, ba98894 (c9f1fa1) |
| Utilization of the rows | 52%, final database within 3 points | 53.2% (1,812,780 um2 of cells in 3,404,308 um2 of rows) | | floorplan check, ba98894 |
| Router markers, antennas | none | 0, 0 (two antenna rounds in routing, two in the post-route stage) | | `signoff run`, ba98894 (c9f1fa1) |
| Static IR drop per rail | at most 3% | 0.43% (5.18 mV) on VDD, 0.40% on VSS, at 128.0 mW on the workload (48.0 mW in the clock tree) | | `signoff run`, ba98894 (c9f1fa1) |
| DRC | no marker | 0 markers over 862 rules (density not checked) | | `signoff run`, ba98894 (c9f1fa1) |
| LVS | clean | passes | | `signoff run`, ba98894 (c9f1fa1) |
| Slew, capacitance, fanout | Liberty's limits | 20 slew and 17 capacitance misses at the slow corner, fanout passes: not met | | `signoff run`, ba98894 (c9f1fa1) |
| Clock-pin slew at typical | at most 150 ps | passes | | `signoff run`, ba98894 (c9f1fa1) |
| Port register skew | 0.5 ns in `func`, 1.2 ns in `scan` | `func` passes, `scan` 1.348 ns at one register: not met | | `signoff run`, ba98894 (c9f1fa1) |
| Scan shift, four-state reset, floorplan targets | pass | pass (nine chains shifted, no unknown control output after reset, floorplan check at 53.2%) | not run | own checks of `make signoff`, run one at a time on the final database of ba98894 |
| ECO rounds | at most 2% of instances moved, 3% of cell area added | | round 1 repaired 106 cells and moved 68 (0.06%) on the resizer's figures; its route had not finished | run record ECO rounds |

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
