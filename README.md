# Juniata-JD

Juniata-JD is the Kalman channel tracker and joint detector of a TD-SCDMA handset modem. For every downlink timeslot it buffers the received chips, estimates the taps of the 8 midamble shifts by least squares, tracks them with a Kalman filter, removes the midamble from the chips that the data fields share with it, builds the banded system matrix of up to 16 codes, factors it by block Cholesky and detects both data fields by matched filtering and forward and back substitution. Every multiply runs on three complex multiply-accumulate lanes fed through an operand crossbar from 15 SRAM macros. The block is built flat in IHP SG13G2, closed at 133 MHz, and raised to 138 MHz by timing ECO rounds on the routed database.

![routed layout](runs/layout.png)

Neither stepping is signed off. Both are built from the RTL of d4336c7, and both miss the size target (`signoff/pending`). The 133 MHz stepping also misses one register's capacitance limit by 1.1 fF, and the 138 MHz stepping meets every other target.

The 133 MHz stepping is trial M, laid out from the RTL of d4336c7 by `make gds` on 8 threads with the flow of 9cf0ff5, and `make gds` at 9cf0ff5 rebuilds it. The flow at this commit adds electrical passes after the post-route stage's own routing, and its layout (trial N) has not reached a final database, so the database that `make gds` builds here is not signed off and has not been delivered. An antenna diode stands in front of the SRAM pins of every net into an SRAM, and the post-route stage sizes every driver within 10% of a slew or capacitance limit, registers included (run records Diodes at the SRAM inputs (trial K) and Electrical margin of the post-route stage (trials L to N)). The picture above is its final GDS. A complete `signoff run --record` from a clone of 9cf0ff5 gave SIGNOFF OPEN with 28 checks passed, among them function on the RTL and both netlists, coverage, mutants, equivalence, crossings, setup (+0.032 ns) and hold (+0.020 ns), clocks, power, IR drop, routing, antennas, DRC, LVS and the faults of the own checks. Size is open, and so is electrical, where `u_crossbar/halves[13]` drives 301.1 fF against its 300 fF on a net that the post-route stage routed again after it had sized one of the net's loads.

The 138 MHz stepping is round 2 of the rounds in `eco/`, applied to trial M's final database by `make eco-rounds` (run record ECO rounds at 138 MHz, section Rounds on trial M). Both rounds size for setup until the resizer reads 0.08 ns over zero on the extracted wires of the routed database that they start from. Round 1 sized 31 cells and added 6, and round 2 sized 1 and added 1. A complete `signoff run signoff/jd_top_eco.toml --record` from a clone of 9cf0ff5 gave SIGNOFF OPEN with 30 checks passed and only size open: setup +0.086 ns at 7.246 ns, hold +0.028 ns, slew, capacitance and fanout within the limits, the frozen logic, clock tree, pins and outline unchanged, and 0.014% of instances moved and 0.34% of cell area added. Its layout is `runs/layout_eco.png`.

`make check-antenna` runs a stricter copy of the kit's antenna deck on the final GDS, macros included (`tests/antenna`), and fails above a ratio of 220 against the kit's 200. At 9cf0ff5 it passes on the GDS of both steppings, with four gates of two standard cells in the crossbar at 200.4 to 200.5 and no SRAM net over 200.

| Target | Specification | 133 MHz stepping (trial M) | 138 MHz stepping (round 2 on trial M) | Run, commit |
| --- | --- | --- | --- | --- |
| Fully loaded slot, 16 codes, tracked | at most 89,775 cycles | 74,236 to 74,251 cycles with a stored prior (the slowest case), 73,956 from `p0` (workload, `FIGURE slot_cycles`) | same RTL | workload run and a slot sent alone, testbench on the RTL of 497b05e; workload figure of `signoff run`, trial M (9cf0ff5) |
| Testbench on RTL and on both netlists | every run passes | all 12 runs pass on the RTL, and 24 of 24 runs on the synthesized and final netlists | 24 of 24 runs on the synthesized and final netlists; equivalence of the final netlist with the RTL passes | `signoff run`, trial M (9cf0ff5); `signoff run` on `jd_top_eco.toml`, round 2 on trial M (9cf0ff5) |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30 and 17 of 20 (one set aside in each draw); the five survivors change nothing that a port or a later read sees by the readings in run record Mutant survivors, which are not proofs | 28 of 30 and 17 of 20, the same RTL | `signoff run`, trial M (9cf0ff5); `signoff run` on `jd_top_eco.toml`, round 2 on trial M (9cf0ff5) |
| Cells | about 30,000 standard cells plus 15 SRAM macros, synthesis at most 1.5 times (45,000) | 88,961 at synthesis with buffers and ties aside, 97,931 in all: not met (3.0 times); 112,484 placed | the base's netlist: not met | `signoff run`, trial M (9cf0ff5) |
| Core clock, setup at the slow corner | 133 MHz (7.518 ns) and 138 MHz (7.246 ns), no negative slack | WNS +0.032 ns: met | WNS +0.086 ns at 7.246 ns: met | `signoff run`, trial M (9cf0ff5); `signoff run` on `jd_top_eco.toml`, round 2 on trial M (9cf0ff5) |
| Setup after placement, slow corner | within 0.38 ns of zero (5% of the period) | +0.01 ns (placement log, equal to trials J and K): met | frozen | `make gds`, trial M (9cf0ff5) |
| Hold at every corner | no negative slack | passes in both modes, +0.020 ns at the fast corner | passes in both modes, +0.028 ns at the fast corner | `signoff run`, trial M (9cf0ff5); `signoff run` on `jd_top_eco.toml`, round 2 on trial M (9cf0ff5) |
| Clock-domain crossings | every crossing listed and synchronized | passes | passes | `signoff run`, trial M (9cf0ff5); `signoff run` on `jd_top_eco.toml`, round 2 on trial M (9cf0ff5) |
| Die area | at most 5,535,360 um2 | 5,535,360 um2 (2,976 x 1,860 um) | frozen; the frozen check passes (logic, clock tree, pins, pin order, outline) | `signoff run`, trial M (9cf0ff5); `signoff run` on `jd_top_eco.toml`, round 2 on trial M (9cf0ff5) |
| Utilization of the rows | 52%, final database within 3 points | 52.8% (1,796,793 um2 of cells in 3,404,308 um2 of rows) | 52.8% (1,797,036 um2), macros where the base has them | floorplan check on both final databases, 9cf0ff5 |
| Router markers, antennas | none | 0, 0; the stricter antenna deck passes (4 gates at 200.4 to 200.5, none over 220) | 0, 0; the stricter antenna deck passes (4 gates at 200.4 to 200.5, none over 220) | `signoff run`, trial M (9cf0ff5); `signoff run` on `jd_top_eco.toml`, round 2 on trial M (9cf0ff5); `tests/antenna/run.sh` on both final GDS |
| Static IR drop per rail | at most 3% | 0.44% (5.32 mV) on VDD, 0.41% (4.96 mV) on VSS, at 131.0 mW on the workload (51.6 mW in the clock tree) | 0.46% (5.48 mV) on VDD, 0.43% (5.11 mV) on VSS, at 134.3 mW on the workload at 7.246 ns (53.1 mW in the clock tree) | `signoff run`, trial M (9cf0ff5); `signoff run` on `jd_top_eco.toml`, round 2 on trial M (9cf0ff5) |
| DRC | no marker | 0 markers (density not checked) | 0 markers (density not checked) | `signoff run`, trial M (9cf0ff5); `signoff run` on `jd_top_eco.toml`, round 2 on trial M (9cf0ff5) |
| LVS | clean | passes | passes | `signoff run`, trial M (9cf0ff5); `signoff run` on `jd_top_eco.toml`, round 2 on trial M (9cf0ff5) |
| Slew, capacitance, fanout | Liberty's limits | 1 capacitance miss (`u_crossbar/halves[13]`, 301.1 fF against 300 fF) at the slow corner; slew and fanout pass: not met | pass (worst slew 0.529 ns at `u_chip_buffer/u_cb3/u_mem/A_DIN[23]`, worst load 291 fF at `u_crossbar/mem_addr[51]`): met | `signoff run`, trial M (9cf0ff5); `signoff run` on `jd_top_eco.toml`, round 2 on trial M (9cf0ff5) |
| Clock-pin slew at typical | at most 150 ps | passes (68.1 ps) | passes (68.1 ps) | `signoff run`, trial M (9cf0ff5); `signoff run` on `jd_top_eco.toml`, round 2 on trial M (9cf0ff5) |
| Port register skew | 0.5 ns in `func`, 1.2 ns in `scan` | both pass (0.216 ns and 0.734 ns at the slow corner) | both pass (0.215 ns and 0.731 ns at the slow corner) | `signoff run`, trial M (9cf0ff5); `signoff run` on `jd_top_eco.toml`, round 2 on trial M (9cf0ff5) |
| Scan shift, four-state reset, floorplan targets | pass | pass (nine chains shifted, no unknown control output after reset, floorplan check at 52.8%) | pass (the base's nine chains shifted, no unknown control output after reset, floorplan check with the macros compared with the base at 52.8%) | own checks of `make signoff` run one at a time on both final databases at 9cf0ff5 (`tests/scan/run.sh`, `tests/xprop/run.sh`, `check_floorplan.tcl`) |
| ECO rounds | at most 2% of instances moved, 3% of cell area added |  | round 1: 6 added, 31 resized, 15 moved; round 2: 1 added, 1 resized, 1 moved (by the stage's counts); 0.014% of instances moved and 0.34% of cell area added by the sign-off tool's goals check (7 cells added, 16 moved): met | run record ECO rounds at 138 MHz, section Rounds on trial M; `signoff run` on `jd_top_eco.toml`, round 2 on trial M (9cf0ff5) |

## Using the repository

| Command | What it does |
| --- | --- |
| `make` | synthesis, floorplan, scan, power grid and placement (`build/flow/place.odb`) |
| `make ci` | the landing checks, run by `.ci/run`: `signoff` on lock, design, bench and mutants, the flow through placement with its checks, `signoff --early` on the placed database and the floorplan check |
| `make bench` | every run of the top-level testbench, as the sign-off tool builds it |
| `make unit` | the unit benches of the lanes, pivot unit, chip buffer, decoder and formatter |
| `make vectors` | the testbench vectors from the reference model |
| `make cts route eco final gds` | the back end of the 133 MHz stepping from placement to GDS (`build/flow`); detailed routing keeps the router's database after every pass (`build/flow/route_passes`), and a stopped run goes on from the newest one |
| `make eco` | the post-route repair stage on the routed database (`eco.odb`), which the final stage reads; after its routing it sizes or buffers every driver within 10% of a slew or capacitance limit and routes again, up to three times, and fails if a pin is still over a limit |
| `make eco-rounds eco-final eco-gds` | the 138 MHz stepping: the rounds in `eco/` applied in order to a copy of the 133 MHz final database (`build/eco`) |
| `make handoff` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC of both steppings in `build/handoff` |
| `make signoff` | both steppings from a clean checkout to GDS, then `signoff run` on `signoff/jd_top.toml` and `signoff/jd_top_eco.toml` and the project's own checks on both layouts |

The test command is `make ci`. Sign-off is the installed `signoff` command (read `signoff help`), configured in `signoff/jd_top.toml` for 133 MHz and `signoff/jd_top_eco.toml` for 138 MHz, which both include the specification's limits in `signoff/jd_top.limits.toml`. Only its verdict SIGNOFF PASS signs the design off. Items that are not met stand in `signoff/pending` with their figures and reasons. `make signoff` also runs the project's own checks on the final layout, which the command does not make: a scan shift simulation through all nine chains (`tests/scan`), a four-state Icarus simulation in which no control output may be unknown after reset (`tests/xprop`), the floorplan check (`flow/scripts/check_floorplan.tcl`: utilization, keep-out, pin sides, macro orientation, chains, routing layers and supplies), and the antenna check (`tests/antenna`), which runs a copy of the kit's antenna deck made stricter at run time on the GDS, with the SRAMs' own wire and gates, and fails above a ratio of 220 against the limit of 200. Each of them is listed as a `[[fault]]` in the configuration and fails on a damaged input. The constraints set no slew limit on clock paths, so there is no own clock-slew check.

The tools are the ones installed on the build machine: Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts for synthesis, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and is never committed.

## Documents

The specification is in `doc/` (start at the Index). The Interface specification defines what is seen at the ports and registers, the Arithmetic and Algorithm specifications define every result bit for bit, and the reference model `model/jd_model.py` follows them. Run records are in `runs/`.
