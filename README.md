# Juniata-JD

Juniata-JD is the Kalman channel tracker and joint detector of a TD-SCDMA handset modem. For every downlink timeslot it buffers the received chips, estimates the taps of the 8 midamble shifts by least squares, tracks them with a Kalman filter, removes the midamble from the chips that the data fields share with it, builds the banded system matrix of up to 16 codes, factors it by block Cholesky and detects both data fields by matched filtering and forward and back substitution. Every multiply runs on three complex multiply-accumulate lanes fed through an operand crossbar from 15 SRAM macros. The block is built flat in IHP SG13G2, closed at 133 MHz, and raised to 138 MHz by timing ECO rounds on the routed database.

![routed layout](runs/layout.png)

Neither stepping is signed off. The latest complete database of the 133 MHz stepping holds the RTL of commit 0a65da5, with the crossbar's four shared read buses and its control from registers, routed on the frozen outline of 2,976 x 1,860 um and repaired by the post-route stage. One complete `signoff run` judged it SIGNOFF FAIL (run record Routed database of 0a65da5). Function, equivalence, the RTL proof, routing, antennas, power, IR drop, DRC and LVS pass there. Setup misses by 0.580 ns at the slow corner over 27 endpoints (1.515 ns on the previous database, b41e5dd), `scan_en` misses hold in the scan mode by 0.653 ns, the core reset synchronizer fails the crossings check, and some slew, capacitance, clock-pin slew and port register skew limits are missed.

Two of these have been fixed since, and neither fix has been laid out. The post-route stage now puts delay cells after `scan_en`'s input buffer until its hold from the front-end clock is met (commit 162fffa), and the reset synchronizer's copies now form a third stage (commit 37b155e), whose netlist passes the crossings check on a floorplan database and reaches global route with +0.098 ns and no overflow. Since commit f8edd3c (with a fix in ba98894) the clock tree stage also balances each clock gate's branch against the ungated registers on a global route. Lane 1's registers had been clocked 1.35 ns after the rest, which caused the port register skew misses and most of the 2,587 hold cells of the tree. On the placement of 37b155e the tree now needs 1,414 hold cells, and global route ends at +0.044 ns setup and +0.158 ns hold at the slow corner (-0.024 ns at one fast-corner endpoint) with no overflow (run record Clock gates balanced on the tree). That database is in detailed routing. The first ECO round at 138 MHz was started on the 133 MHz database and had not finished routing when this state was written (run record ECO rounds). `signoff/pending` lists each miss with its figure.

| Target | Specification | 133 MHz stepping | 138 MHz stepping | Run, commit |
| --- | --- | --- | --- | --- |
| Fully loaded slot, 16 codes, tracked | at most 89,775 cycles | 73,956 cycles | same RTL | `signoff run` on the routed database of 0a65da5 |
| Testbench on RTL and on both netlists | every run passes | every run passes on the RTL and on both netlists of 0a65da5; every run passes on the RTL of 37b155e | not run | `signoff run`, 0a65da5; `signoff run --only bench`, 37b155e |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30 (one proved equivalent), 17 of 20, on 0a65da5 and on 37b155e; the six that survive (the correlator's reset copy in test mode, its read request without the ready term, an early port clash in KAL stuck at 1, the abort term of the front end's slot drop, the MF term update in the sequencer and a lane's clock-gate busy term) change nothing at the ports under the specified inputs, by a reading of each that is not a proof, so they have no test | not run | `signoff run`, 0a65da5; `signoff run --only lock,design,bench,coverage,mutants`, 37b155e |
| Cells | planned 90,000, synthesis at most 1.5 times | 98,021 at synthesis | | `signoff run`, 0a65da5 |
| Core clock, setup at the slow corner | 133 MHz (7.518 ns) and 138 MHz (7.246 ns), no negative slack | WNS -0.580 ns, TNS -3.0 ns over 27 endpoints: not met | the 133 MHz layout reads -0.852 ns, TNS -22.4 ns against 7.246 ns in the flow's extraction: not met; no round finished | `signoff run` and post-route stage, 0a65da5 |
| Setup after placement, slow corner | within 0.38 ns of zero (5% of the period) | -0.32 ns on 0a65da5; -0.38 ns on 37b155e | | placement stage, 0a65da5; `.ci/run`, 12c4191 |
| Hold at every corner | no negative slack | `func` -0.021 ns at the fast corner (two scan inputs); `scan` -0.653 ns from `scan_en`, repaired by the post-route stage since 162fffa but not yet in a signed database: not met | not run | `signoff run`, 0a65da5 |
| Clock-domain crossings | every crossing listed and synchronized | fails on the copies behind the core reset synchronizer's first stage; passes on a floorplan database of 37b155e | | `signoff run`, 0a65da5; `signoff run --only crossings`, 37b155e |
| Die area | at most 5,535,360 um2 | 5,535,360 um2 (2,976 x 1,860 um) | frozen | `signoff run`, 0a65da5 |
| Utilization of the rows | 52%, final database within 3 points | 54.5% (1,854,112 um2 of cells in 3,404,308 um2 of rows) | | floorplan check, 0a65da5 |
| Router markers, antennas | none | 0, 0 (two antenna rounds in routing, one in the post-route stage) | | 0a65da5 |
| Static IR drop per rail | at most 3% | 0.42% (5.04 mV) at 128.5 mW on the workload | | `signoff run`, 0a65da5 |
| DRC | no marker | 0 markers, main and extra rules (density not checked) | | `signoff run`, 0a65da5 |
| LVS | clean | passes | | `signoff run`, 0a65da5 |
| Slew, capacitance, fanout | Liberty's limits | 12 slew, 29 capacitance and 1 fanout misses at the slow corner: not met | | `signoff run`, 0a65da5 |
| Clock-pin slew at typical | at most 150 ps | 224.66 ps at 3 of 13,363 pins: not met | | `signoff run`, 0a65da5 |
| Port register skew | 0.5 ns in `func`, 1.2 ns in `scan` | 1.275 ns and 1.385 ns at the slow corner: not met | | `signoff run`, 0a65da5 |
| Scan shift, four-state reset, floorplan targets | pass | pass (nine chains shifted, no unknown control output after reset, floorplan check at 54.5%) | not run | own checks of `make signoff`, run one at a time on the final database of 0a65da5 |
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
