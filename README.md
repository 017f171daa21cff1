# Juniata-JD

Juniata-JD is the Kalman channel tracker and joint detector of a TD-SCDMA handset modem. For every downlink timeslot it buffers the received chips, estimates the taps of the 8 midamble shifts by least squares, tracks them with a Kalman filter, removes the midamble from the chips that the data fields share with it, builds the banded system matrix of up to 16 codes, factors it by block Cholesky and detects both data fields by matched filtering and forward and back substitution. Every multiply runs on three complex multiply-accumulate lanes fed through an operand crossbar from 15 SRAM macros. The block is built flat in IHP SG13G2, closed at 133 MHz, and raised to 138 MHz by timing ECO rounds on the routed database.

![routed layout](runs/layout.png)

The design is not signed off. The first routed database (commit 00ed8dd, with the RTL of 1d21b41) was taken to GDS and judged by one complete sign-off run. The bench on the RTL and both netlists, coverage, mutants, equivalence, crossings, routing, antennas, power, IR drop, DRC and LVS pass there. Setup misses by 4.94 ns after extraction, a few SRAM inputs miss hold by up to 0.08 ns, routed wires of the crossbar and correlator break the slew and capacitance limits, clock-pin slew misses at 39 pins, and the final netlist's registers do not all match the RTL's in the proof (run record First routed database and first complete sign-off run, in `runs/`). Since then the outline has moved to the frozen 2,976 x 1,860 um and the design has been placed there and taken through the clock tree and global route (no overflow, setup -0.767 ns at the slow corner on global-route parasitics, run record Placement, clock tree and global route on the frozen outline), the wire estimates have been fitted to the extraction, and synthesis has been changed so that the proof pairs every register against the synthesized netlist (run record RTL proof against the synthesized netlist). No routed database of these changes exists yet. `signoff/pending` lists each miss with its figure.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Fully loaded slot, 16 codes, tracked | at most 89,775 cycles | 69,956 cycles | `+test=workload`, `FIGURE slot_cycles`, commit 6665049 |
| Testbench on RTL and on both netlists | every run passes | 9 of 9 runs, gate-level from four starts each | `signoff run`, commit 00ed8dd |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | `signoff run`, commit 00ed8dd |
| Coverage, lines and branches | 90% | 99.4%, 98.5% | `signoff run`, commit 00ed8dd |
| Cells | planned size 90,000, set from the synthesized RTL at freeze; synthesis at most 1.5 times | 92,471 at synthesis | `signoff run`, commit 00ed8dd |
| Core clock, setup at the slow corner | 133 MHz, no negative slack | WNS -4.937 ns, TNS -1,064 ns: not met | `signoff run`, commit 00ed8dd |
| Hold at every corner | no negative slack | -0.079 ns (fast), 5 endpoints, SRAM inputs: not met | `signoff run`, commit 00ed8dd |
| Die area | at most 5,535,360 um2 | 5,535,360 um2 (2,976 x 1,860 um), through global route, not yet routed in detail | commit 9aa9b71 |
| Utilization of the area left by macros, halos and keep-out | 52%, final database within 3 points | 47.6% placed and 53.2% at global route on 2,976 x 1,860 um (commits 2bbf9dd, 9aa9b71); 57.6% routed on the earlier 2,880 x 1,800 um (commit 00ed8dd) | run records |
| Global route overflow | none | 0 on 2,976 x 1,860 um | commit 9aa9b71 |
| Router markers, antennas | none | 0, 0 | commit 00ed8dd |
| Static IR drop per rail | at most 3% | 0.51% (6.2 mV) at 136.7 mW on the workload | `signoff run`, commit 00ed8dd |
| DRC | no marker | 0 markers, main and extra rules (density not checked) | `signoff run`, commit 00ed8dd |
| LVS | clean | passes | `signoff run`, commit 00ed8dd |
| Slew, capacitance, fanout | Liberty's limits | 553 slew and 327 capacitance misses at the slow corner: not met | `signoff run`, commit 00ed8dd |
| Clock-pin slew at typical | at most 150 ps | 860.6 ps, 39 pins: not met | `signoff run`, commit 00ed8dd |
| Scan shift, four-state reset, floorplan targets | pass | pass | the own checks of `make signoff`, run one at a time on the final layout, commit 00ed8dd |
| 138 MHz ECO | signed off | not started | |

## Using the repository

| Command | What it does |
| --- | --- |
| `make` | synthesis, floorplan, scan, power grid and placement (`build/flow/place.odb`) |
| `make ci` | the landing checks, run by `.ci/run`: `signoff` on lock, design, bench and mutants, the flow through placement with its checks, `signoff --early` on the placed database and the floorplan check |
| `make bench` | every run of the top-level testbench, as the sign-off tool builds it |
| `make unit` | the unit benches of the lanes, pivot unit, chip buffer, decoder and formatter |
| `make vectors` | the testbench vectors from the reference model |
| `make cts route eco final gds handoff` | the back end from placement to GDS and the hand-off views |
| `make signoff` | every stage from a clean checkout to GDS, then `signoff run signoff/jd_top.toml` and the project's own checks |

The test command is `make ci`. Sign-off is the installed `signoff` command (read `signoff help`), configured in `signoff/jd_top.toml`, which includes the specification's limits in `signoff/jd_top.limits.toml`. Only its verdict SIGNOFF PASS signs the design off. Items that are not met stand in `signoff/pending` with their figures and reasons. `make signoff` also runs the project's own checks on the final layout, which the command does not make: a scan shift simulation through all nine chains (`tests/scan`), a four-state Icarus simulation in which no control output may be unknown after reset (`tests/xprop`), and the floorplan check (`flow/scripts/check_floorplan.tcl`: utilization, keep-out, pin sides, macro orientation, chains, routing layers and supplies). Each of them is listed as a `[[fault]]` in the configuration and fails on a damaged input. The constraints set no slew limit on clock paths, so there is no own clock-slew check.

The tools are the ones installed on the build machine: Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts for synthesis, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and is never committed.

## Documents

The specification is in `doc/` (start at the Index). The Interface specification defines what is seen at the ports and registers, the Arithmetic and Algorithm specifications define every result bit for bit, and the reference model `model/jd_model.py` follows them. Run records are in `runs/`.
