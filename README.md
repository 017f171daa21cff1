# Juniata-JD

Juniata-JD is the Kalman channel tracker and joint detector of a TD-SCDMA handset modem. For every downlink timeslot it buffers the received chips, estimates the taps of the 8 midamble shifts by least squares, tracks them with a Kalman filter, removes the midamble from the chips that the data fields share with it, builds the banded system matrix of up to 16 codes, factors it by block Cholesky and detects both data fields by matched filtering and forward and back substitution. Every multiply runs on three complex multiply-accumulate lanes fed through an operand crossbar from 15 SRAM macros. The block is built flat in IHP SG13G2, closed at 133 MHz, and raised to 138 MHz by timing ECO rounds on the routed database.

![routed layout](runs/layout.png)

Neither stepping is signed off. The latest complete routed database of the 133 MHz stepping was built from commit b41e5dd on the frozen outline of 2,976 x 1,860 um and judged by one complete `signoff run`, whose verdict was SIGNOFF FAIL (run record Routed database of b41e5dd). Function, equivalence, the RTL proof, routing, antennas, power, IR drop, DRC, LVS and hold pass there. Setup misses by 1.515 ns at the slow corner, and some slew, capacitance and clock-pin slew limits are missed.

The RTL has since been changed at the causes that the routed reports showed. Every net between units starts at a register. The crossbar takes its operands through four shared read buses instead of picking each operand from all 26 sources, which cuts the global router's demand by 13% and its time to a quarter (run record Operand buses), and its request and write-back control starts at registers (run record Crossbar control from registers). Commit 16e09c2 places at -0.324 ns, inside the placement target. Global route of that RTL (commit 0a65da5) meets setup with +0.059 ns and no overflow. Detailed routing of the read-bus RTL without the control change (commit 823f9bf) fell below 500 router violations after its tenth pass, in about 1 hour 45 minutes against 5 hours for the earlier RTL, but stayed near 150 from its twelfth pass. With the control registered (commit 0a65da5), detailed routing reaches zero router violations after 15 passes in 71 minutes. That run was stopped in its first round of antenna repair, so no database of the current RTL is saved routed, extracted or signed off.

The registered-boundary RTL before the read buses (commit 8f8f952) reached +0.002 ns at global route, but its detailed routing did not end within a working period, held up by the operand multiplexers in front of the covariance channels (run record Detailed routing of 8f8f952, continued). A pass saved with 906 router violations read -0.750 ns of setup and -0.366 ns of hold in sign-off after extraction (run record Extraction of 8f8f952 before the end of detailed routing). No ECO round has run on the current RTL. `signoff/pending` lists each miss with its figure.

| Target | Specification | 133 MHz stepping | 138 MHz stepping | Run, commit |
| --- | --- | --- | --- | --- |
| Fully loaded slot, 16 codes, tracked | at most 89,775 cycles | 73,956 cycles (four read buses) | same RTL | `+test=workload`, `FIGURE slot_cycles`, commit 87df73f |
| Testbench on RTL and on both netlists | every run passes | every run passes on the RTL and on both netlists | not run | `signoff run`, commit b41e5dd |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30 (one proved equivalent), 17 of 20; the six that survive (the correlator's reset copy in test mode, its read request without the ready term, an early port clash in KAL stuck at 1, the abort term of the front end's slot drop, the MF term update in the sequencer and a lane's clock-gate busy term) change nothing at the ports under the specified inputs, by a reading of each that is not a proof, so they have no test | not run | `signoff run --only lock,design,bench,coverage,mutants`, commit 00eaaf6 |
| Cells | planned 90,000, synthesis at most 1.5 times | 92,232 at synthesis (84,099 logic cells) | | `signoff run`, commit b41e5dd |
| Core clock, setup at the slow corner | 133 MHz (7.518 ns) and 138 MHz (7.246 ns), no negative slack | WNS -1.515 ns, TNS -18.8 ns: not met; -0.590 ns after the post-route repair stage. Later RTL: 8f8f952 read -0.750 ns extracted before the end of its routing; the current RTL reads +0.059 ns at global route, an estimate | the 133 MHz layout reads -1.787 ns, TNS -35.3 ns against 7.246 ns: not met | `signoff run` and final report, commit b41e5dd; run record Extraction of 8f8f952 before the end of detailed routing; global route, commit 0a65da5 |
| Setup after placement, slow corner | within 0.38 ns of zero (5% of the period) | -0.324 ns, TNS -2.4 ns, with the crossbar control from registers | | placement stage, commit 16e09c2 |
| Hold at every corner | no negative slack | +0.005 ns (fast), +0.107 ns (slow) | not run | `signoff run`, commit b41e5dd |
| Die area | at most 5,535,360 um2 | 5,535,360 um2 (2,976 x 1,860 um) | frozen | commit b41e5dd |
| Utilization of the rows | 52%, final database within 3 points | 53.0% (1,803,862 um2 of 3,404,308 um2 of rows) on the last routed database; 54.4% at global route of the current RTL | | `signoff run`, commit b41e5dd; global route, commit 0a65da5 |
| Router markers, antennas | none | 0, 0 (2 antenna rounds) | | commit b41e5dd |
| Static IR drop per rail | at most 3% | 0.51% (6.2 mV) at 138.8 mW on the workload | | `signoff run`, commit b41e5dd |
| DRC | no marker | 0 markers, main and extra rules (density not checked) | | `signoff run`, commit b41e5dd |
| LVS | clean | passes | | `signoff run`, commit b41e5dd |
| Slew, capacitance, fanout | Liberty's limits | 82 slew and 14 capacitance misses at the slow corner, fanout passing: not met | | `signoff run`, commit b41e5dd |
| Clock-pin slew at typical | at most 150 ps | 390.65 ps at 17 of 11,490 pins: not met; SRAM clock pins at most 43 ps | | `signoff run`, commit b41e5dd |
| Scan shift, four-state reset, floorplan targets | pass | pass | not run | own checks of `make signoff`, commit b41e5dd |
| ECO rounds | at most 2% of instances moved, 3% of cell area added | | no round yet; the post-route repair stage moved 0.01% of instances on the 133 MHz database | run record Routed database of b41e5dd |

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
