# Juniata-JD

Juniata-JD is the Kalman channel tracker and joint detector of a TD-SCDMA handset modem. For every downlink timeslot it buffers the received chips, estimates the taps of the 8 midamble shifts by least squares, tracks them with a Kalman filter, removes the midamble from the chips that the data fields share with it, builds the banded system matrix of up to 16 codes, factors it by block Cholesky and detects both data fields by matched filtering and forward and back substitution. Every multiply runs on three complex multiply-accumulate lanes fed through an operand crossbar from 15 SRAM macros. The block is built flat in IHP SG13G2, closed at 133 MHz, and raised to 138 MHz by timing ECO rounds on the routed database.

![routed layout](runs/layout.png)

Neither stepping is signed off. Both are built from the RTL of d4336c7, which fixed a deadlock in the pairing of slots with slot commands (run record A slot compared behind a newer command while a SLOT arrives), after 078e59b had fixed five faults in the same logic (run record Five pairing and ordering faults in the RTL of 37b155e).

The 133 MHz stepping is trial J: `make final gds` on 8 threads, placed and routed by the flow of f8c2f72 with timing-driven global placement and repaired by the post-route stage of ae4b2bf (run record Layout of the RTL of d4336c7 (trial J)). A complete `signoff run --record` from a clone of 3d8e184 passed 27 checks, among them function on the RTL and both netlists, coverage, mutants, equivalence, crossings, clocks, power, IR drop, routing, antennas, DRC and LVS, and renewed `runs/signoff.csv`. Setup misses by 0.045 ns at one endpoint of the crossbar (`u_crossbar/mem_req[2]`), one register drives 300.4 fF against the limit of 300 fF (`u_fr0/rdata[28]`), and size is open. The picture above is trial J's final GDS.

The 138 MHz stepping is reached from trial J's final database by the two rounds in `eco/`, applied by `make eco-rounds` (run record ECO rounds at 138 MHz, section Rounds on trial J). Round 1 sized 12 cells and added one hold buffer, and took setup against 7.246 ns from -0.317 ns to +0.012 ns in the flow's extraction, with hold at +0.050 ns. Round 2 sized up 14 registers that drive more than 95% of their capacitance limit. Round 2 routed with no marker and reads +0.009 ns in the flow. `signoff run signoff/jd_top_eco.toml --only slack,electrical,clocks,frozen,placement,routing` from a clone of 1c6f79c on its final database passed setup at +0.016 ns at the slow corner (worst path `u_crossbar/bus_hot[4]` to `u_crossbar/lane_a[44]`) and hold at +0.030 ns at the fast corner, with no slew, capacitance or fanout miss, and passed clocks, frozen, placement and routing. Its slack check failed only on the pending row that still stood for trial G's rounds, which is now removed. The rest of the complete run (function on the netlists, equivalence, power, IR drop, antennas, DRC, LVS and the goals) has not been run on this stepping, so it is not signed off, and size stays open for it as for the base. The own checks pass on it.

The rounds first ran on trial G, an older base of the RTL of 37b155e. There, round 1 at commit 3f5e666 reached -0.686 ns and round 2 at c817b4e -0.314 ns, and the scripts in `eco/` at those commits apply to that base. The layout of round 2 on trial J is `runs/layout_eco.png`. The hand-off views of both steppings (`make handoff`) are built from these databases. Release 1.0 is not made, since neither stepping is signed off.

| Target | Specification | 133 MHz stepping (trial J) | 138 MHz stepping (round 2 on trial J) | Run, commit |
| --- | --- | --- | --- | --- |
| Fully loaded slot, 16 codes, tracked | at most 89,775 cycles | 74,236 to 74,251 cycles with a stored prior (the slowest case), 73,956 from `p0` (workload, `FIGURE slot_cycles`) | same RTL | workload run and a slot sent alone, testbench on the RTL of 497b05e; workload figure of the sign-off run, trial J |
| Testbench on RTL and on both netlists | every run passes | all 12 runs pass on the RTL, and 24 of 24 runs on the synthesized and final netlists | not run on this stepping | `signoff run`, trial J (3d8e184); `signoff run --only` on `jd_top_eco.toml`, round 2 (1c6f79c) |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30 and 17 of 20 (one set aside); of the survivors, the call of the KAL issue's shared-half compare changes no verdict in any run (run record Mutant survivors, section on 497b05e), and the other five are the survivors of 37b155e, which change nothing that a port or a later read sees by the readings in that record, which are not proofs | same RTL; not run on this stepping | `signoff run`, trial J (3d8e184); `signoff run --only` on `jd_top_eco.toml`, round 2 (1c6f79c) |
| Cells | about 30,000 standard cells plus 15 SRAM macros, synthesis at most 1.5 times (45,000) | 88,961 at synthesis with buffers and ties aside, 97,931 in all: not met (3.0 times); 111,586 placed | the base's netlist: not met | `signoff run`, trial J (3d8e184) |
| Core clock, setup at the slow corner | 133 MHz (7.518 ns) and 138 MHz (7.246 ns), no negative slack | WNS -0.045 ns, TNS -0.045 ns over 1 of 28,468 endpoints: not met (trial I: -0.013 ns) | WNS +0.016 ns at 7.246 ns: met | `signoff run`, trial J (3d8e184); `signoff run --only` on `jd_top_eco.toml`, round 2 (1c6f79c) |
| Setup after placement, slow corner | within 0.38 ns of zero (5% of the period) | +0.01 ns (placement log of the landing checks at ae4b2bf, and trial J; the flow through placement runs on 8 threads in both); met | frozen | `.ci/run`, ae4b2bf |
| Hold at every corner | no negative slack | passes in both modes, +0.030 ns at the fast corner | passes in both modes, +0.030 ns at the fast corner | `signoff run`, trial J (3d8e184); `signoff run --only` on `jd_top_eco.toml`, round 2 (1c6f79c) |
| Clock-domain crossings | every crossing listed and synchronized | passes | not run on this stepping | `signoff run`, trial J (3d8e184); `signoff run --only` on `jd_top_eco.toml`, round 2 (1c6f79c) |
| Die area | at most 5,535,360 um2 | 5,535,360 um2 (2,976 x 1,860 um) | frozen; the frozen check passes (logic, clock tree, pins, pin order, outline) | `signoff run`, trial J (3d8e184); `signoff run --only` on `jd_top_eco.toml`, round 2 (1c6f79c) |
| Utilization of the rows | 52%, final database within 3 points | 52.6% (1,791,597 um2 of cells in 3,404,308 um2 of rows) | 52.6% (1,791,764 um2), macros where the base has them | floorplan check, trial J; own checks of `make check-eco` on round 2, from a clone of 1c6f79c |
| Router markers, antennas | none | 0, 0 (two antenna rounds in routing) | 0 router violations after two antenna rounds in round 2 (flow); the routing check passes, antennas not run | `signoff run`, trial J (3d8e184); `signoff run --only` on `jd_top_eco.toml`, round 2 (1c6f79c) |
| Static IR drop per rail | at most 3% | 0.44% (5.32 mV) on VDD, 0.41% (4.96 mV) on VSS, at 131.0 mW on the workload (51.6 mW in the clock tree) | not run on this stepping | `signoff run`, trial J (3d8e184); `signoff run --only` on `jd_top_eco.toml`, round 2 (1c6f79c) |
| DRC | no marker | 0 markers (density not checked) | not run on this stepping | `signoff run`, trial J (3d8e184); `signoff run --only` on `jd_top_eco.toml`, round 2 (1c6f79c) |
| LVS | clean | passes | not run on this stepping | `signoff run`, trial J (3d8e184); `signoff run --only` on `jd_top_eco.toml`, round 2 (1c6f79c) |
| Slew, capacitance, fanout | Liberty's limits | 1 capacitance miss at the slow corner (`u_fr0/rdata[28]`, 300.4 fF against 300 fF); slew and fanout pass: not met | all pass (`u_fr0/rdata[28]` is an `sg13g2_sdfrbpq_2` after round 2) | `signoff run`, trial J (3d8e184); `signoff run --only` on `jd_top_eco.toml`, round 2 (1c6f79c) |
| Clock-pin slew at typical | at most 150 ps | passes (68.0 ps) | not run on this stepping | `signoff run`, trial J (3d8e184); `signoff run --only` on `jd_top_eco.toml`, round 2 (1c6f79c) |
| Port register skew | 0.5 ns in `func`, 1.2 ns in `scan` | both pass (0.214 ns and 0.686 ns at the slow corner) | not run on this stepping | `signoff run`, trial J (3d8e184); `signoff run --only` on `jd_top_eco.toml`, round 2 (1c6f79c) |
| Scan shift, four-state reset, floorplan targets | pass | pass (nine chains shifted, no unknown control output after reset, floorplan check at 52.6%) | pass (the base's nine chains shifted, no unknown control output after reset, floorplan check with the macros compared with the base) | own checks of `make signoff`, run one at a time on trial J's final database from a clone of 3d8e184; own checks of `make check-eco` on round 2, from a clone of 1c6f79c |
| ECO rounds | at most 2% of instances moved, 3% of cell area added |  | round 1: 1 added, 12 resized, 3 moved; round 2: 14 resized, 6 moved (0.01% of 111,606 instances by the stage's count); the goals check was not run | run record ECO rounds at 138 MHz; `signoff run --only` on `jd_top_eco.toml`, round 2 (1c6f79c) |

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
