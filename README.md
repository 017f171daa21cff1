# Juniata-JD

Juniata-JD is the Kalman channel tracker and joint detector of a TD-SCDMA handset modem. For every downlink timeslot it buffers the received chips, estimates the taps of the 8 midamble shifts by least squares, tracks them with a Kalman filter, removes the midamble from the chips that the data fields share with it, builds the banded system matrix of up to 16 codes, factors it by block Cholesky and detects both data fields by matched filtering and forward and back substitution. Every multiply runs on three complex multiply-accumulate lanes fed through an operand crossbar from 15 SRAM macros. The block is built flat in IHP SG13G2, closed at 133 MHz, and raised to 138 MHz by timing ECO rounds on the routed database.

![routed layout](runs/layout.png)

Neither stepping is signed off. Both are built from the RTL of d4336c7, which fixed a deadlock in the pairing of slots with slot commands (run record A slot compared behind a newer command while a SLOT arrives), after 078e59b had fixed five faults in the same logic (run record Five pairing and ordering faults in the RTL of 37b155e).

The 133 MHz stepping is trial K: `make gds` on 8 threads with the flow of b7d9867, which puts an antenna diode in front of the SRAM pins of every net into an SRAM before detailed routing (run record Diodes at the SRAM inputs (trial K)). A complete `signoff run --record` from a clone of b7d9867 passed 27 checks, among them function on the RTL and both netlists, coverage, mutants, equivalence, crossings, setup and hold, clocks, power, IR drop, routing, antennas, DRC, LVS and the faults of the own checks, and renewed `runs/signoff.csv`. Its verdict was SIGNOFF FAIL only because the pending row of trial J's setup miss still stood while nothing failed under it, and that row is now removed. Setup passes at +0.010 ns. Electrical is open with one slew miss at an SRAM pin (`u_cv4/u_mem/A_REN`, 0.607 ns against 0.595 ns), on a net that its new diode lengthened, and one register over its capacitance limit (`u_fr0/rdata[16]`, 300.3 fF against 300 fF). Size is open. The picture above is trial K's final GDS.

The 138 MHz stepping is reached from trial K's final database by the two rounds in `eco/`, applied by `make eco-rounds` (run record ECO rounds at 138 MHz, section Rounds on trial K). Round 1 sized 11 cells, among them the inverter that drives `u_cv4/u_mem/A_REN`, and added 3 hold buffers. Round 2 sized up 8 registers that drive more than 95% of their capacitance limit. `signoff run signoff/jd_top_eco.toml --only slack,electrical,clocks,frozen,placement,routing,antenna` from a clone of b7d9867 passed hold, clocks, frozen, placement, routing and antennas, and failed setup by 0.029 ns at one lane endpoint (`gen_lane[2].u_lane/product_sum_re[20]`) and capacitance at one register (`u_cv3/rdata[26]`, 306.6 fF). Both stand in `signoff/pending`. The same rounds on trial J had passed setup at +0.016 ns. The rest of the complete run (function on the netlists, equivalence, power, IR drop, DRC, LVS and the goals) has not been run on this stepping. The own scan shift, four-state and floorplan checks pass on it.

`make check-antenna` runs a stricter copy of the kit's antenna deck on the final GDS, macros included (`tests/antenna`). The same deck, run on the final GDS of trial J and its round 2 from a checkout of dff6e4e, read three SRAM address nets of the chip buffer over the limit of 200 (221 to 263), which the sign-off tool and the kit's own deck pass. `tests/antenna/run.sh` at b7d9867 passes on the final GDS of trial K and of its round 2: six gates of three standard cells read 200.1 to 200.5, and none is over 220, the ratio that may stand. The layout of round 2 on trial K is `runs/layout_eco.png`. Release 1.0 is not made, since neither stepping is signed off.

| Target | Specification | 133 MHz stepping (trial K) | 138 MHz stepping (round 2 on trial K) | Run, commit |
| --- | --- | --- | --- | --- |
| Fully loaded slot, 16 codes, tracked | at most 89,775 cycles | 74,236 to 74,251 cycles with a stored prior (the slowest case), 73,956 from `p0` (workload, `FIGURE slot_cycles`) | same RTL | workload run and a slot sent alone, testbench on the RTL of 497b05e; workload figure of the sign-off run, trial K |
| Testbench on RTL and on both netlists | every run passes | all 12 runs pass on the RTL, and 24 of 24 runs on the synthesized and final netlists | not run on this stepping | `signoff run`, trial K (b7d9867) |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30 and 17 of 20 (one set aside in each draw); the five survivors are those of 37b155e, which change nothing that a port or a later read sees by the readings in run record Mutant survivors, which are not proofs | same RTL; not run on this stepping | `signoff run`, trial K (b7d9867) |
| Cells | about 30,000 standard cells plus 15 SRAM macros, synthesis at most 1.5 times (45,000) | 88,961 at synthesis with buffers and ties aside, 97,931 in all: not met (3.0 times); 112,468 placed | the base's netlist: not met | `signoff run`, trial K (b7d9867) |
| Core clock, setup at the slow corner | 133 MHz (7.518 ns) and 138 MHz (7.246 ns), no negative slack | WNS +0.010 ns: met (trial J: -0.045 ns) | WNS -0.029 ns, TNS -0.029 ns over 1 of 28,468 endpoints at 7.246 ns: not met (rounds on trial J: +0.016 ns) | `signoff run`, trial K (b7d9867); `signoff run --only` on `jd_top_eco.toml`, round 2 on trial K (b7d9867) |
| Setup after placement, slow corner | within 0.38 ns of zero (5% of the period) | +0.01 ns (placement log of trial K, equal to trial J's); met | frozen | `make gds`, trial K (b7d9867) |
| Hold at every corner | no negative slack | passes in both modes, +0.027 ns at the fast corner | passes in both modes, +0.027 ns at the fast corner | `signoff run`, trial K (b7d9867); `signoff run --only` on `jd_top_eco.toml`, round 2 on trial K (b7d9867) |
| Clock-domain crossings | every crossing listed and synchronized | passes | not run on this stepping | `signoff run`, trial K (b7d9867) |
| Die area | at most 5,535,360 um2 | 5,535,360 um2 (2,976 x 1,860 um) | frozen; the frozen check passes (logic, clock tree, pins, pin order, outline) | `signoff run`, trial K (b7d9867); `signoff run --only` on `jd_top_eco.toml`, round 2 on trial K (b7d9867) |
| Utilization of the rows | 52%, final database within 3 points | 52.8% (1,796,501 um2 of cells in 3,404,308 um2 of rows) | 52.8% (1,796,682 um2), macros where the base has them | floorplan check on both final databases, b7d9867 |
| Router markers, antennas | none | 0, 0 (two antenna rounds in routing, one in the post-route stage); the stricter antenna deck passes (worst 200.5, none over 220) | 0, 0 (one antenna round in each round); the stricter antenna deck passes (worst 200.5) | `signoff run`, trial K (b7d9867); `signoff run --only` on `jd_top_eco.toml`, round 2 on trial K (b7d9867); `tests/antenna/run.sh` on both final GDS |
| Static IR drop per rail | at most 3% | 0.44% (5.32 mV) on VDD, 0.41% (4.96 mV) on VSS, at 131.0 mW on the workload (51.6 mW in the clock tree) | not run on this stepping | `signoff run`, trial K (b7d9867) |
| DRC | no marker | 0 markers (density not checked) | not run on this stepping | `signoff run`, trial K (b7d9867) |
| LVS | clean | passes | not run on this stepping | `signoff run`, trial K (b7d9867) |
| Slew, capacitance, fanout | Liberty's limits | 1 slew miss (`u_cv4/u_mem/A_REN`, 0.607 ns against 0.595 ns) and 1 capacitance miss (`u_fr0/rdata[16]`, 300.3 fF against 300 fF) at the slow corner; fanout passes: not met | 1 capacitance miss (`u_cv3/rdata[26]`, 306.6 fF against 300 fF); slew and fanout pass: not met | `signoff run`, trial K (b7d9867); `signoff run --only` on `jd_top_eco.toml`, round 2 on trial K (b7d9867) |
| Clock-pin slew at typical | at most 150 ps | passes (68.1 ps) | passes (68.1 ps) | `signoff run`, trial K (b7d9867); `signoff run --only` on `jd_top_eco.toml`, round 2 on trial K (b7d9867) |
| Port register skew | 0.5 ns in `func`, 1.2 ns in `scan` | both pass (0.215 ns and 0.735 ns at the slow corner) | both pass (0.215 ns in `func` at the slow corner) | `signoff run`, trial K (b7d9867); `signoff run --only` on `jd_top_eco.toml`, round 2 on trial K (b7d9867) |
| Scan shift, four-state reset, floorplan targets | pass | pass (nine chains shifted, no unknown control output after reset, floorplan check at 52.8%) | pass (the base's nine chains shifted, no unknown control output after reset, floorplan check with the macros compared with the base) | own checks of `make signoff` run one at a time on both final databases at b7d9867 (`tests/scan/run.sh`, `tests/xprop/run.sh`, `check_floorplan.tcl`) |
| ECO rounds | at most 2% of instances moved, 3% of cell area added |  | round 1: 3 added, 11 resized, 4 moved; round 2: 8 resized, 3 moved (by the stage's counts); 3 added and 7 moved by the sign-off tool's frozen check; the goals check was not run | run record ECO rounds at 138 MHz; `signoff run --only` on `jd_top_eco.toml`, round 2 on trial K (b7d9867) |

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

The test command is `make ci`. Sign-off is the installed `signoff` command (read `signoff help`), configured in `signoff/jd_top.toml` for 133 MHz and `signoff/jd_top_eco.toml` for 138 MHz, which both include the specification's limits in `signoff/jd_top.limits.toml`. Only its verdict SIGNOFF PASS signs the design off. Items that are not met stand in `signoff/pending` with their figures and reasons. `make signoff` also runs the project's own checks on the final layout, which the command does not make: a scan shift simulation through all nine chains (`tests/scan`), a four-state Icarus simulation in which no control output may be unknown after reset (`tests/xprop`), the floorplan check (`flow/scripts/check_floorplan.tcl`: utilization, keep-out, pin sides, macro orientation, chains, routing layers and supplies), and the antenna check (`tests/antenna`), which runs a copy of the kit's antenna deck made stricter at run time on the GDS, with the SRAMs' own wire and gates, and fails above a ratio of 220 against the limit of 200. Each of them is listed as a `[[fault]]` in the configuration and fails on a damaged input. The constraints set no slew limit on clock paths, so there is no own clock-slew check.

The tools are the ones installed on the build machine: Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts for synthesis, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and is never committed.

## Documents

The specification is in `doc/` (start at the Index). The Interface specification defines what is seen at the ports and registers, the Arithmetic and Algorithm specifications define every result bit for bit, and the reference model `model/jd_model.py` follows them. Run records are in `runs/`.
