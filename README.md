# Juniata-JD

Juniata-JD is the Kalman channel tracker and joint detector of a TD-SCDMA handset modem. For every downlink timeslot it buffers the received chips, estimates the taps of the 8 midamble shifts by least squares, tracks them with a Kalman filter, removes the midamble from the chips that the data fields share with it, builds the banded system matrix of up to 16 codes, factors it by block Cholesky and detects both data fields by matched filtering and forward and back substitution. Every multiply runs on three complex multiply-accumulate lanes fed through an operand crossbar from 15 SRAM macros. The block is built flat in IHP SG13G2, closed at 133 MHz, and raised to 138 MHz by timing ECO rounds on the routed database.

![routed layout](runs/layout.png)

Neither stepping is signed off. Commit d4336c7 fixed a deadlock in the pairing of slots with slot commands, in which a complete slot waited for an arriving `SLOT` while a newer command headed the queue (run record A slot compared behind a newer command while a SLOT arrives). Commit 078e59b had fixed five faults in the same logic before it (run record Five pairing and ordering faults in the RTL of 37b155e). Function changed both times, so the 133 MHz stepping is laid out again from synthesis. Its layout (trial J, `make final gds` from d4336c7 on 8 threads, post-route stage of ae4b2bf) ended placement at +0.01 ns and global route at +0.108 ns with no overflow, and detailed route with no router violation or antenna and -0.016 ns of setup and -0.188 ns of hold after extraction. Its post-route stage was stopped in its last antenna round, so no final database, ECO round or sign-off of trial J exists yet (run record Layout of the RTL of d4336c7 (trial J)).

The latest judged database of the 133 MHz stepping is trial I. It holds the RTL of 078e59b, placed and routed by the flow of f8c2f72 with timing-driven global placement and repaired by the post-route stage of eddcede (run record Timing-driven global placement (trial I)). A complete `signoff run` from a clone of 8589821 passed 27 checks, among them function on the RTL and both netlists, coverage, mutants, equivalence, crossings, clocks, power, IR drop, routing, antennas, DRC and LVS. Setup misses by 0.013 ns at one endpoint in a lane's multiplier tree, and one register drives 308.7 fF against the limit of 300 fF. The post-route stage leaves registers out of its electrical repair, and a buffer beside them cost hold on a trial. Size is open, and the record check failed because that run did not renew `runs/signoff.csv`. The picture above is trial I's final GDS. The 133 MHz column of the table gives trial I's figures, except the rows for the testbench, mutants, cell count, cycle counts and placement, which are of this RTL where they say so.

The 138 MHz stepping is reached by scripted rounds on trial G's final database (run record ECO rounds). Round 1, run through `make` with the post-route stage of 3f5e666 and the base held as it was (`make -o build/eco/base.odb`), took setup against 7.246 ns from -0.709 ns to -0.686 ns (TNS -13.2 to -4.2 ns) with 9 cells added, 92 resized and 63 moved (0.06%), and routed clean. A complete `signoff run` on `signoff/jd_top_eco.toml` at 3f5e666 judged it SIGNOFF FAIL on slack, which had no pending row for that configuration then (one now stands with round 2's figure), and on power and IR drop, because its workload ran `core_clk` at 7.518 ns. With the workload at 7.246 ns (7aa76cf), power (129.8 mW) and IR drop pass (`signoff run --only power,ir`). Every other check passes on it, electrical included, and its hand-off views are built. Round 2 (c817b4e) puts a buffer beside each single-size gate that drives a long wire on the worst paths, and took setup to -0.314 ns (TNS -1.66 ns over 21 endpoints) in the sign-off tool's own timing. It ran from a scratch copy of 3f5e666 with the same round-step code, and its sign-off was run only for slack, electrical, clocks and frozen, which pass apart from slack. The scripts of both rounds stay in `eco/` and run on trial G at commits 3f5e666 (round 1) and c817b4e (round 2). `make` at this commit applies both rounds to the base of this RTL. Release 1.0 is not made, since neither stepping is signed off. Round 1's layout (on trial G) is `runs/layout_eco.png`.

| Target | Specification | 133 MHz stepping | 138 MHz stepping | Run, commit |
| --- | --- | --- | --- | --- |
| Fully loaded slot, 16 codes, tracked | at most 89,775 cycles | 74,236 to 74,251 cycles with a stored prior (the slowest case), 73,956 from `p0` (workload, `FIGURE slot_cycles`) | same RTL | workload run and a slot sent alone, testbench on the RTL of 497b05e |
| Testbench on RTL and on both netlists | every run passes | all 12 runs pass on the RTL of d4336c7 with the bench of 991256d, the kalman run with its exact cycle count and the pairing run with a slot compared behind a newer command; no netlist of this RTL has been simulated (trial I's netlists passed every run of the RTL and bench of 078e59b) | not run on this RTL | `signoff run --only lock,design,bench,coverage,mutants` at ae4b2bf; `signoff run`, trial I (8589821) |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30 and 17 of 20 on the RTL of d4336c7 (one set aside), with the same survivors as on c3addc8, whose pairing run catches the wrap of a taken half's epoch age; of the survivors, the call of the KAL issue's shared-half compare changes no verdict in any run (run record Mutant survivors, section on 497b05e), and the other five are the survivors of 37b155e, which change nothing that a port or a later read sees by the readings in that record, which are not proofs | not run on this RTL | `signoff run --only lock,design,bench,coverage,mutants` at ae4b2bf |
| Cells | about 30,000 standard cells plus 15 SRAM macros, synthesis at most 1.5 times (45,000) | 88,961 at synthesis with buffers and ties aside, 97,931 in all (RTL of d4336c7, `signoff run --only size`): not met (3.0 times); trial I: 111,555 placed | 111,412 placed after round 1: not met | `signoff run --only size` at 68ac954; `signoff run` on `jd_top_eco.toml`, round 1 (3f5e666) |
| Core clock, setup at the slow corner | 133 MHz (7.518 ns) and 138 MHz (7.246 ns), no negative slack | trial I: WNS -0.013 ns, TNS -0.013 ns over 1 of 28,468 endpoints: not met (trial G: -0.437 ns, -0.66 ns over 6); the flow reads trial I at -0.285 ns, TNS -2.57 ns against 7.246 ns | WNS -0.686 ns, TNS -4.18 ns over 38 endpoints after round 1, and -0.314 ns, TNS -1.66 ns over 21 endpoints after round 2 (`signoff run --only slack` from a clone of 7aa76cf): not met (the base reads -0.709 ns, TNS -13.2 ns in the flow's extraction) | `signoff run`, trial I (8589821); `signoff run` on `jd_top_eco.toml`, round 1 (3f5e666) |
| Setup after placement, slow corner | within 0.38 ns of zero (5% of the period) | +0.01 ns on the RTL of d4336c7 (placement log of the landing checks at ae4b2bf, and trial J; the flow through placement runs on 8 threads in both); met | frozen | `.ci/run`, ae4b2bf |
| Hold at every corner | no negative slack | passes in both modes, +0.046 ns at the fast corner from `u_cv1/rdata[4]` | passes in both modes, +0.022 ns at the fast corner (round 1; +0.022 ns after round 2) | `signoff run`, trial I (8589821); `signoff run` on `jd_top_eco.toml`, round 1 (3f5e666) |
| Clock-domain crossings | every crossing listed and synchronized | passes | passes (round 1) | `signoff run`, trial I (8589821); `signoff run` on `jd_top_eco.toml`, round 1 (3f5e666) |
| Die area | at most 5,535,360 um2 | 5,535,360 um2 (2,976 x 1,860 um) | frozen; the frozen check passes (logic, clock tree, pins, pin order, outline) | `signoff run`, trial I (8589821); `signoff run` on `jd_top_eco.toml`, round 1 (3f5e666) |
| Utilization of the rows | 52%, final database within 3 points | trial I: 52.3% (1,778,932 um2 of cells in 3,404,308 um2 of rows) | 52.6% after round 1 (1,791,640 um2) | floorplan check, trial I; round 1 on trial G |
| Router markers, antennas | none | 0, 0 (two antenna rounds in routing, one in the post-route stage) | 0, 0 (two antenna rounds in round 1, one in round 2) | `signoff run`, trial I (8589821); `signoff run` on `jd_top_eco.toml`, round 1 (3f5e666) |
| Static IR drop per rail | at most 3% | 0.45% (5.36 mV) on VDD, 0.41% (4.96 mV) on VSS, at 124.9 mW on the workload (45.3 mW in the clock tree) | 0.43% (5.15 mV) on VDD, 0.47% (5.69 mV) on VSS, at 129.8 mW with the workload at 7.246 ns (48.1 mW in the clock tree), round 1; the complete run failed power and IR because its workload ran at 7.518 ns | `signoff run`, trial I (8589821); `signoff run` on `jd_top_eco.toml`, round 1 (3f5e666) |
| DRC | no marker | 0 markers (density not checked) | 0 markers (density not checked), round 1 | `signoff run`, trial I (8589821); `signoff run` on `jd_top_eco.toml`, round 1 (3f5e666) |
| LVS | clean | passes | passes | `signoff run`, trial I (8589821); `signoff run` on `jd_top_eco.toml`, round 1 (3f5e666) |
| Slew, capacitance, fanout | Liberty's limits | 1 capacitance miss at the slow corner (`u_crossbar/halves[51]`, 308.7 fF against 300 fF); slew and fanout pass: not met | all pass | `signoff run`, trial I (8589821); `signoff run` on `jd_top_eco.toml`, round 1 (3f5e666) |
| Clock-pin slew at typical | at most 150 ps | passes (63.7 ps) | passes | `signoff run`, trial I (8589821); `signoff run` on `jd_top_eco.toml`, round 1 (3f5e666) |
| Port register skew | 0.5 ns in `func`, 1.2 ns in `scan` | both pass (0.243 ns and 0.545 ns at the slow corner) | both pass | `signoff run`, trial I (8589821); `signoff run` on `jd_top_eco.toml`, round 1 (3f5e666) |
| Scan shift, four-state reset, floorplan targets | pass | trial I: pass (nine chains shifted, no unknown control output after reset, floorplan check at 52.3%) | pass on trial G's round 1 (the base's nine chains shifted, no unknown control output after reset, floorplan check with the macros compared with the base) | own checks of `make signoff`, run one at a time on trial I's final database from a clone of 8589821, and on round 1 |
| ECO rounds | at most 2% of instances moved, 3% of cell area added |  | round 1: 9 added, 92 resized, 63 moved (0.057%), area +0.035%, both goals pass; round 2, against the base: 50 added, 193 resized, 130 moved (about 0.12%), area not judged | run record ECO rounds; `signoff run` on `jd_top_eco.toml`, round 1 (3f5e666) |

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
