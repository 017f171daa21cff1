ECO rounds at 138 MHz
=====================

The 138 MHz stepping is reached by the rounds in ``eco/``, which ``make eco-rounds`` applies in order to a copy of the 133 MHz final database (``build/eco/base.odb``). Each round runs the post-route stage (run record Timing repair stage on the routed database) with the 138 MHz flow constraints (``constraints/jd_top_eco.flow.sdc``) and its own settings, and is timed again in the ``func`` mode at 7.246 ns and in the ``scan`` mode. Its sign-off is ``signoff run signoff/jd_top_eco.toml``, whose goals hold the instances moved to 2% of the base's and the cell area added to 3% of the base's 1,854,112 um2.

Base
----

The base is the final database of the 133 MHz stepping from the RTL of 0a65da5 (run record Routed database of 0a65da5). Against 7.246 ns, with the setup uncertainty at 0.226 ns and the port budgets at 50% and 40% of the period, the flow's extraction reads::

    corner   setup_wns    setup_tns   hold_wns     hold_tns
    slow        -0.852      -22.402      0.050        0.000
    fast         2.048        0.000     -0.000       -0.000

The worst path is the 133 MHz stepping's worst path, from the crossbar's ``write_need[3]`` through the fanout buffers and the split write-data selection into ``mem_wdata[216]``.

Round 1
-------

``eco/round_1.tcl`` sizes cells on the 300 worst endpoints in three passes of the stage's loop, with 20 passes of the resizer each and no buffering, since the resizer builds no buffer tree on routed wires. The stage now also delays ``scan_en`` for its hold from the front-end clock in the ``scan`` mode, which the base misses by 0.615 ns at the fast corner. On 8 threads the repair printed::

    eco electrical repair: 4 new, 0 resized, 0 back to the old size, largest displacement 23.38 um, 7 nets on changed cells
    eco setup sizing 1: setup wns -0.280 tns -1.4, 14 failing endpoints
    eco setup sizing 2: setup wns -0.141 tns -0.2, 3 failing endpoints
    eco setup sizing 3: setup wns -0.071 tns -0.2, 3 failing endpoints
    eco hold repair: 13 new, 0 resized, 0 back to the old size, largest displacement 32.24 um, 26 nets on changed cells
    eco scan_en: 3 delay cells, hold from the front-end clock 0.121 ns
    eco: 20 cells added, 0 removed, 106 resized, 68 moved (0.06% of 115440 instances, largest 19.08 um), 449 nets routed again (20 of them new)

The setup figures are the resizer's, on the base's extracted wires with the resized cells in place. On the 133 MHz stepping the same kind of figure read +0.001 ns and the extraction after routing -0.580 ns, so these are not the round's result.

==================================== ================ =================
Figure                               base             round 1, repair
==================================== ================ =================
setup WNS, slow, 7.246 ns            -0.852 ns        -0.071 ns (resizer)
setup TNS, slow, 7.246 ns            -22.4 ns         -0.2 ns (resizer)
hold WNS, fast, ``func``             -0.000 ns
hold WNS, fast, ``scan``             -0.562 ns        +0.121 ns (resizer)
cells added                                           20
cells resized                                         106
cells moved                                           68 (0.06%)
nets routed again                                     449
==================================== ================ =================

The router's first two passes over the 449 nets left 21,223 and 9,266 violations in about an hour, more than the 8,184 and 3,123 of the 133 MHz stepping's post-route stage over 352 nets. The run was stopped there so that the stage could keep the router's database after every pass and go on from it in a later run, and started again with that change. The second run repeated the repair exactly, with the same change set on 8 threads, and its router saved the database after each of its first five passes (``build/eco/round_1_passes``), with 21,223, 9,266, 7,939 and 5,771 violations after the first four (the fifth's count was not yet in the log when the run was stopped). A scratch run of ``eco_route.tcl`` on a copy of those files went on from that pass (``routing from round_1_passes/drt_iter0``). The round was stopped at the end of the working period after 1 h 36 min of routing, and ``make eco-rounds`` goes on from its newest saved pass while the round's inputs stay unchanged.

Not run: the route's end, the extraction of the round, its timing in both modes and ``signoff run signoff/jd_top_eco.toml``. The cell area added is not known until the round is extracted. The round's sign-off compares the layout with the RTL and netlist of its base, so it must run from a checkout whose ``rtl/`` and ``tb/`` are those of 162fffa, since the reset synchronizer of 37b155e differs.

Round 1 on the final database of ba98894
----------------------------------------

The round was run again, unchanged, on the final database of ba98894 (RTL of 37b155e), after the post-route stage of 15ec841 had changed how the rerouted nets get their guides (run record Timing repair stage on the routed database, section Guides of the rerouted nets). It ran from a scratch checkout of 29a79ca with that commit's ``eco_repair.tcl``, on 7 threads, through ``make eco-rounds``. The two earlier starts on this base, with the global router's incremental end, left 29,284 violations after the router's first pass and were stopped. The repair printed::

    eco setup sizing 1: setup wns -0.540 tns -1.5, 11 failing endpoints
    eco setup sizing 2: setup wns -0.394 tns -0.6, 3 failing endpoints
    eco setup sizing 3: setup wns -0.290 tns -0.5, 3 failing endpoints
    eco hold repair: 57 new, 0 resized, 0 back to the old size, largest displacement 22.78 um, 114 nets on changed cells
    eco scan_en: 0 delay cells, hold from the front-end clock 0.239 ns
    eco: 69 cells added, 0 removed, 157 resized, 100 moved (0.09% of 112963 instances, largest 22.80 um), 613 nets routed again (69 of them new)
    eco: 544 rerouted nets keep their old guides
    router markers 0, antenna rounds 2

Extracted after the round, in the 138 MHz ``func`` constraints::

    round_1_after_jd_top_eco_func slow: setup wns -0.669 tns -5.202, hold wns 0.135 tns 0.000
    round_1_after_jd_top_eco_func fast: setup wns 2.170 tns 0.000, hold wns 0.051 tns 0.000

==================================== ================ =================
Figure                               base (ba98894)   round 1
==================================== ================ =================
setup WNS, slow, 7.246 ns            -1.108 ns        -0.669 ns
setup TNS, slow, 7.246 ns            -19.4 ns         -5.2 ns
hold WNS, fast, ``func``             +0.021 ns        +0.051 ns
cells added                                           69
cells resized                                         157
cells moved                                           100 (0.09%)
nets routed again                                     613
==================================== ================ =================

The worst path after the round starts at the crossbar's ``bus_hot`` registers and runs through two ``sg13g2_buf_1`` fanout buffers, the second of which drives 0.60 pF, so the next round should size the fanout buffers of that tree first. The rerouted nets cost about 0.38 ns against the resizer's own -0.290 ns. ``signoff run signoff/jd_top_eco.toml`` was not run on the round, so its area, moved-instance goals and verdict are not known, and the round's final database was built only in the scratch checkout.

Round 1 on the final database of trial G
----------------------------------------

The base moved to trial G, the final database of the 133 MHz stepping repaired by the post-route stage of 528be1c (run record Timing repair stage on the routed database, section Electrical repair on the routed wires). Against 7.246 ns the flow's extraction of that database reads::

    corner   setup_wns    setup_tns   hold_wns     hold_tns
    slow        -0.709      -13.150      0.163        0.000
    fast         2.090        0.000      0.040        0.000

The round itself is unchanged (``eco/round_1.tcl``). The first start, with the stage of 528be1c, stopped with a segmentation fault at the first setup pass, in the global router's net callback under the resizer's pin swap, after the antenna diodes had been put back on their nets. The stage of 3f5e666 keeps them off until its last repair. The round then ran with that stage from this checkout, ``make -o build/eco/base.odb eco-rounds eco-final eco-gds`` on 7 threads, where ``-o`` keeps the base of trial G, which the present stage would otherwise repair again. It printed::

    eco electrical sizing pass 1: 2 drivers sized up; 2 slew, 0 capacitance misses
    eco drive buffers: 1; 2 slew, 0 capacitance misses
    eco setup sizing 1: setup wns -0.747 tns -1.9, 15 failing endpoints
    eco setup sizing 2: setup wns -0.666 tns -1.1, 7 failing endpoints
    eco setup sizing 3: setup wns -0.665 tns -0.9, 3 failing endpoints
    eco hold repair: 8 new, 0 resized, 0 back to the old size, largest displacement 12.33 um, 16 nets on changed cells
    eco scan_en: 0 delay cells, hold from the front-end clock 0.160 ns
    eco: 763 antenna diodes off their nets during the repair
    eco: 9 cells added, 0 removed, 92 resized, 63 moved (0.06% of 111417 instances, largest 18.90 um), 321 nets routed again (9 of them new)
    router markers 0, antenna rounds 2

The router's first three passes left 3,079, 587 and 544 violations, and the route with its two antenna rounds took about 50 minutes. Extracted after the round, in the 138 MHz ``func`` constraints::

    round_1_after_jd_top_eco_func slow: setup wns -0.686 tns -4.179, hold wns 0.163 tns 0.000
    round_1_after_jd_top_eco_func fast: setup wns 2.090 tns 0.000, hold wns 0.041 tns 0.000
    electrical misses: 0 slew, 0 capacitance, 23 fanout

The flow counts the antenna diodes in the fanout limit and the sign-off tool does not.

==================================== ================ =================
Figure                               base (trial G)   round 1
==================================== ================ =================
setup WNS, slow, 7.246 ns            -0.709 ns        -0.686 ns
setup TNS, slow, 7.246 ns            -13.2 ns         -4.2 ns
hold WNS, fast, ``func``             +0.040 ns        +0.041 ns
slew and capacitance misses (flow)   4, 0             0, 0
cells added                                           9
cells resized                                         92
cells moved                                           63 (0.06%)
nets routed again                                     321
==================================== ================ =================

The worst path after the round runs from ``u_crossbar/bus_hot[48]`` through two ``sg13g2_buf_1`` fanout buffers and two single-size ``sg13g2_nand4_1`` gates, the first driving 0.10 pF to the wire-length buffer ``wire17875`` (1.58 ns) and the second 0.13 pF to the lane operand register ``u_crossbar/lane_init[61]`` (1.89 ns, with a slew of 2.26 ns at the register, whose setup time then reads 0.75 ns). Sizing cannot change either gate. The drive buffer of the stage goes only to drivers that miss a limit, which these do not.

A complete ``signoff run signoff/jd_top_eco.toml --record -j 7`` at 3f5e666 on round 1's final database (88 minutes, most of them in DRC) ended in SIGNOFF FAIL: 28 checks passed, among them electrical (no slew, capacitance or fanout miss), frozen, clocks, crossings, equivalence, the RTL proof, gatesim, mutants (28 of 30, 17 of 20), routing, antennas, DRC (density not checked), LVS and both goals (0.057% moved, 0.035% of cell area added). Slack failed at -0.686 ns over 38 endpoints, with no pending row for this configuration then. Power failed because the workload ran ``core_clk`` at the bench's 7.518 ns while the mode signs off 7.246 ns, and IR drop could not run without that power. With the workload given ``+period_ns=7.246`` (7aa76cf), ``signoff run --only power,ir`` passed both: 129.8 mW (48.1 mW in the clock tree), 0.43% (5.15 mV) on VDD and 0.47% (5.69 mV) on VSS. The own checks on the same database pass: scan shift through the base's nine chains, four-state reset, and the floorplan check with the macros compared with the base (52.6%). The hand-off views were built from it.

Round 2 on round 1 of trial G
-----------------------------

Round 1 left single-size gates on the worst paths driving long routed wires (above), which sizing cannot change and the resizer does not buffer on routed wires. ``eco/round_2.tcl`` keeps round 1's sizing settings and adds a step of its own before the resizer's repairs: every gate on the 200 worst failing paths (``report_checks -group_path_count 200 -endpoint_path_count 1 -slack_max 0``) that has no larger size and drives 0.06 pF or more gets an ``sg13g2_buf_4`` at its own place, which then drives the routed wire. The stage calls such a step when a round's settings define it (``eco_round_step``), since c817b4e.

The round ran in a scratch copy of 3f5e666's ``flow/``, ``eco/`` and ``constraints/`` with the round-step call and ``eco/round_2.tcl`` as c817b4e commits them (the same code, without the call's comment), on round 1's database from this checkout, with each script of the stage run by hand in the order that ``make`` runs them (7 threads). It printed::

    eco path drive buffers: 30 single-size gates on failing paths drive at least 0.06 pF
    eco setup sizing 1: setup wns -0.725 tns -1.3, 14 failing endpoints
    eco setup sizing 2: setup wns -0.489 tns -0.7, 3 failing endpoints
    eco setup sizing 3: setup wns -0.349 tns -0.4, 2 failing endpoints
    eco hold repair: 11 new, 0 resized, 0 back to the old size, largest displacement 11.66 um, 22 nets on changed cells
    eco: 41 cells added, 0 removed, 104 resized, 69 moved (0.06% of 111468 instances, largest 26.82 um), 371 nets routed again (41 of them new)
    router markers 0, antenna rounds 1

Extracted after the round, in the 138 MHz ``func`` constraints::

    round_2_after_jd_top_eco_func slow: setup wns -0.314 tns -1.662, hold wns 0.176 tns 0.000
    round_2_after_jd_top_eco_func fast: setup wns 2.090 tns 0.000, hold wns 0.051 tns 0.000
    electrical misses: 0 slew, 0 capacitance, 23 fanout

==================================== ================ =================
Figure                               round 1          round 2
==================================== ================ =================
setup WNS, slow, 7.246 ns            -0.686 ns        -0.314 ns
setup TNS, slow, 7.246 ns            -4.18 ns         -1.66 ns
hold WNS, fast, ``func``             +0.041 ns        +0.051 ns
cells added                          9                41
cells resized                        92               104
cells moved                          63 (0.06%)       69 (0.06%)
nets routed again                    321              371
==================================== ================ =================

The resizer read -0.349 ns before routing, since it still times each buffered gate on the whole wire until the stage routes the new nets.

Sign-off of round 2 was run for slack, electrical, clocks, frozen and goals only, with ``signoff run signoff/jd_top_eco.toml --only`` from a clone of 7aa76cf whose ``build/eco/final.odb`` was the round's final database (4 threads). Electrical, clocks and frozen passed. Slack failed at -0.314 ns over 21 endpoints (TNS -1.66 ns), hold +0.022 ns. The goals could not be judged in that run, since the figures that they read come from checks that were left out: against the base the round counts 50 cells added, 193 resized and 130 moved. The worst path now lies inside a lane, from ``gen_lane[2].u_lane/scale_shift_re[4]`` to ``gen_lane[2].u_lane/result[27]``, whose last gate, an ``sg13g2_a22oi_1``, drives 0.19 pF to the register (1.90 ns, slew 2.49 ns). The round's step did not buffer it; why it was not among the gates that the step found was not looked into.

Not run: the complete sign-off of round 2, its own checks, its GDS and its hand-off views. ``make`` at c817b4e and later repairs trial G's routed database again with the stage of 3f5e666 and then applies both rounds, which has not been run.

Rounds on trial J
-----------------

Trial J is the 133 MHz final database of the RTL of d4336c7 (run record Layout of the RTL of d4336c7 (trial J)). Against 7.246 ns its extraction reads -0.317 ns, TNS -1.82 ns in ``func``, against -0.709 ns on trial G. In the round's flow constraints the worst paths are those of ``scan_en`` to the scan enables (-0.894 ns), which the four delay cells of the base's post-route stage lengthened. The scan mode times them at 25 MHz and passes with 4.3 ns to spare.

The first ``make eco-rounds`` stopped in round 1 at the resizer's first setup move::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
     4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
     5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*) in /usr/local/bin/openroad.bin

Scratch sessions on the round's base, each with the round's parasitics and the same ``repair_timing`` call (4 threads), showed that the crash follows the session, not the cell. ``repair_timing`` crashed at its first move (a size on the ``scan_en`` path, or a pin swap on ``u_crossbar/mem_req[2]`` with ``scan_en`` excluded) whenever no repair before it had inserted a buffer. After a ``repair_design`` that inserted 12 buffers it ran, which is why the base's own stage, whose electrical repair inserted 10, did not crash. ``replace_cell`` alone never crashed. With ``global_route -start_incremental`` and ``-end_incremental`` first, the same ``repair_timing`` resized one cell and swapped the pins of another without a crash, and the count of signal nets without wires stayed at 2 before and after the empty route. Both rounds now open and close such an empty route in their round step.

Round 1 also sizes up registers that miss the capacitance or slew limit (none on trial J). It printed::

    eco setup sizing 1: 0 new, 12 resized, 0 back to the old size, largest displacement 11.40 um, 33 nets on changed cells
    eco setup sizing 1: setup wns 0.015 tns 0.0, 0 failing endpoints
    eco hold repair: 1 new, 0 resized, 0 back to the old size, largest displacement 10.50 um, 2 nets on changed cells
    eco: 1 cells added, 0 removed, 12 resized, 3 moved (0.00% of 111602 instances, largest 11.40 um), 42 nets routed again (42 of them new)
    router markers 0, antenna rounds 1

All 42 nets on changed cells had lost their wires by the time the stage compared them, so none kept its old guides. The empty route did not remove them, since the count was taken after it, so the resizer's edits under the router's callback are the likely cause; it was not traced further. The router's passes left 334, 32, 25 and 0 violations, and one antenna round 100, 5 and 0. Extracted after the round::

    round_1_after_jd_top_eco_func slow: setup wns 0.012 tns 0.000, hold wns 0.139 tns 0.000
    round_1_after_jd_top_eco_func fast: setup wns 1.990 tns 0.000, hold wns 0.050 tns 0.000
    electrical misses: 0 slew, 0 capacitance, 9 fanout

==================================== ================ =================
Figure                               base (trial J)   round 1
==================================== ================ =================
setup WNS, slow, 7.246 ns, ``func``  -0.317 ns        +0.012 ns
setup TNS, slow, 7.246 ns, ``func``  -1.82 ns         0
hold WNS, fast, ``func``             +0.039 ns        +0.050 ns
cells added                                           1
cells resized                                         12
cells moved                                           3
nets routed again                                     42
==================================== ================ =================

Round 2 sizes up every register that drives more than 0.285 pF, 95% of its output's limit, because the sign-off run of the base read ``u_fr0/rdata[28]`` at 300.4 fF where round 1's extraction read no miss. On round 1's database that took 15 registers, of which one found no site within the resize displacement and went back to its old size. ``u_fr0/rdata[28]`` is an ``sg13g2_sdfrbpq_2`` after the round. No path failed, so the round's drive buffers and setup sizing had nothing to do::

    eco register sizing: 15 registers over 0.285 pF sized up; 0 capacitance misses
    eco round step: 0 new, 15 resized, 1 back to the old size, largest displacement 15.12 um, 82 nets on changed cells
    eco: 0 cells added, 0 removed, 14 resized, 6 moved (0.01% of 111606 instances, largest 15.12 um), 82 nets routed again (0 of them new)
    router markers 0, antenna rounds 2

Here every touched net still had its wires, so each kept its old guides. The router's passes left 47, 24 and 0 violations before the first antenna round, and the two antenna rounds ended at 0. The final database of the stepping reads::

    final_func slow: setup wns 0.009 tns 0.000, hold wns 0.137 tns 0.000
    final_func fast: setup wns 1.988 tns 0.000, hold wns 0.047 tns 0.000
    final_scan fast: setup wns 13.188 tns 0.000, hold wns 0.047 tns 0.000

==================================== ================ ================= =================
Figure                               base (trial J)   round 1           round 2
==================================== ================ ================= =================
setup WNS, slow, 7.246 ns, ``func``  -0.317 ns        +0.012 ns         +0.009 ns
hold WNS, fast, ``func``             +0.039 ns        +0.050 ns         +0.047 ns
cells added                                           1                 0
cells resized                                         12                14
cells moved                                           3                 6
nets routed again                                     42                82
==================================== ================ ================= =================

The figures are the flow's own extraction and report. Round 1 took about an hour and round 2 about two hours, most of it in the router's two antenna rounds, both on 8 threads beside the base's sign-off run.

``signoff run signoff/jd_top_eco.toml --only slack,electrical,clocks,frozen,placement,routing -j 12`` from a clone of 1c6f79c on round 2's final database::

    PASS  placement    3 of 3 items passed, 72 s
    PASS  electrical   19 of 19 items passed, 330 s
    FAIL  slack        30 of 31 items passed, 333 s
            fail pending/*: nothing fails under the pending row jd_top_eco:slack: remove the row
    PASS  frozen       5 of 5 items passed, 350 s
    PASS  clocks       16 of 16 items passed, 597 s
    PASS  routing      5 of 5 items passed, 945 s

Every timing item passed: setup +0.016 ns at the slow corner in ``func`` (``u_crossbar/bus_hot[4]`` to ``u_crossbar/lane_a[44]``), hold +0.030 ns at the fast corner in both modes, and the scan mode's setup +4.726 ns. The one failure is the pending row of trial G's round 2, which the project then removed. The own checks (``make check-eco`` from the same clone) pass: the scan shift through the base's nine chains, the four-state simulation after reset, and the floorplan check with the macros compared with the base (52.6%, 1,791,764 um2).

Not run on the 138 MHz stepping of trial J: the complete sign-off run (function on its netlist, equivalence, the RTL proof, power and IR drop at 7.246 ns, antennas, DRC, LVS, the goals and the record). ``make handoff`` then built the hand-off views of both steppings (GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC); they were not read back or compared.

Rounds on trial K
-----------------

Trial K is the 133 MHz final database of the same RTL from the flow of b7d9867, which adds a diode in front of the pins of every net into an SRAM (run record Diodes at the SRAM inputs (trial K)). ``make eco-gds`` applied both rounds to it unchanged, on 8 threads beside the base's sign-off run, in about 70 minutes. In the round's flow constraints the base reads -1.044 ns, on the ``scan_en`` paths as on trial J.

Round 1 sized up the inverter that drives ``u_cv4/u_mem/A_REN`` (to ``sg13g2_inv_8``), whose slew the base misses, and then sized for setup::

    eco electrical sizing pass 1: 1 drivers sized up; 0 slew, 0 capacitance misses
    eco setup sizing 1: setup wns 0.001 tns 0.0, 0 failing endpoints
    eco hold repair: 3 new, 0 resized, 0 back to the old size, largest displacement 11.34 um, 6 nets on changed cells
    eco: 0 SRAM diodes moved onto the new net of their pin
    eco: 3 cells added, 0 removed, 11 resized, 4 moved (0.00% of 112486 instances, largest 15.12 um), 38 nets routed again (36 of them new)
    router markers 0, antenna rounds 1

The extraction after routing read -0.029 ns at 7.246 ns in ``func``, where the resizer had read +0.001 ns. Round 2 sized up 9 registers over 0.285 pF and put one back to its old size, and its resizer read no failing endpoint, so it sized nothing for setup::

    eco register sizing: 9 registers over 0.285 pF sized up; 0 capacitance misses
    eco: 0 cells added, 0 removed, 8 resized, 3 moved (0.00% of 112500 instances, largest 7.56 um), 48 nets routed again (0 of them new)
    router markers 0, antenna rounds 1

==================================== ================ ================= =================
Figure                               base (trial K)   round 1           round 2
==================================== ================ ================= =================
setup WNS, slow, 7.246 ns, ``func``                   -0.029 ns         -0.029 ns
hold WNS, fast, ``func``             +0.049 ns        +0.050 ns         +0.032 ns
cells added                                           3                 0
cells resized                                         11                8
cells moved                                           4                 3
nets routed again                                     38                48
==================================== ================ ================= =================

The figures are the flow's extraction. The base was not timed at 7.246 ns in ``func`` on its own (``make final`` was not run on trial K), so its cell is empty.

``signoff run signoff/jd_top_eco.toml --only slack,electrical,clocks,frozen,placement,routing,antenna -j 4`` from a clone of b7d9867 on round 2's final database, and again with ``--record -j 6``::

    PASS  placement    3 of 3 items passed, 32 s
    PASS  antenna      1 of 1 items passed, 95 s
    PASS  frozen       5 of 5 items passed, 206 s
    FAIL  electrical   17 of 19 items passed, 399 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_cv3/rdata[26]$_DFF_P_/Q 306.6 fF (at most 300)
    FAIL  slack        29 of 30 items passed, 400 s
            fail setup/func/slow_1p08V_125C: -0.029043 ns (at least 0), gen_lane[2].u_lane/round_value[29]$_SDFF_PP1_/Q to gen_lane[2].u_lane/product_sum_re[20]$_DFF_P_/D; 1 of 28468 endpoints miss, by 0.02904 ns in all
    PASS  routing      5 of 5 items passed, 527 s
    PASS  clocks       16 of 16 items passed, 645 s

Hold passes at +0.027 ns at the fast corner in both modes. The setup miss and the capacitance miss stand in ``signoff/pending``. A third round that sizes with a margin over the resizer's optimism, and a register sizing that may move a register further than 20 um, were not written. ``tests/antenna/run.sh`` on the stepping's GDS passes, with the same six gates at 200.1 to 200.5 as the base.

The own checks pass on it, each run on its own at b7d9867: the scan shift through the base's nine chains, the four-state simulation after reset, and the floorplan check with the macros compared with the base (52.8%, 1,796,682 um2).

Not run on the 138 MHz stepping of trial K: function on its netlist, equivalence, the RTL proof, power and IR drop at 7.246 ns, DRC, LVS, the goals, and the hand-off views.

Rounds on trial M
-----------------

Trial M is the 133 MHz database of the RTL of d4336c7 from the flow of 9cf0ff5, whose post-route stage sizes every driver within 10% of a slew or capacitance limit (run record Electrical margin of the post-route stage (trials L to N)). The same stage runs in every round, so the rounds no longer size registers themselves, and both now size for setup to 0.08 ns over zero. On trial K they had stopped at the resizer's +0.001 ns, and the extraction after routing read -0.029 ns. ``make eco-gds`` applied both rounds on 8 threads, beside the base's sign-off run, in about 62 minutes. In the round's flow constraints the base reads -0.985 ns, on the ``scan_en`` paths as before.

Round 1 sized 14 drivers inside the margin, among them ``u_crossbar/halves[13]``, which the base misses by 1.1 fF, and then 20 cells for setup::

    eco electrical sizing: 0 new, 14 resized, 3 back to the old size, largest displacement 12.78 um, 46 nets on changed cells
    eco setup sizing 1: setup wns 0.084 tns 0.0, 0 failing endpoints, 0 below the margin of 0.080 ns
    eco hold repair: 6 new, 0 resized, 0 back to the old size, largest displacement 11.34 um, 11 nets on changed cells
    eco: 6 cells added, 0 removed, 31 resized, 15 moved (0.01% of 112505 instances, largest 15.12 um), 116 nets routed again (70 of them new)
    router markers 0, antenna rounds 1

The extraction after routing read +0.073 ns in ``func`` at 7.246 ns, 0.011 ns under the resizer's figure, so the margin held. Round 2 started above the margin and changed one register and one hold buffer::

    eco setup sizing 1: setup wns 0.093 tns 0.0, 0 failing endpoints, 0 below the margin of 0.080 ns
    eco: 1 cells added, 0 removed, 1 resized, 1 moved (0.00% of 112512 instances, largest 7.56 um), 6 nets routed again (4 of them new)
    router markers 0, antenna rounds 0

==================================== ================ ================= =================
Figure                               base (trial M)   round 1           round 2
==================================== ================ ================= =================
setup WNS, slow, 7.246 ns, ``func``                   +0.073 ns         +0.086 ns
hold WNS, fast, ``func``             +0.020 ns        +0.050 ns         +0.050 ns
cells added                                           6                 1
cells resized                                         31                1
cells moved                                           15                1
nets routed again                                     116               6
==================================== ================ ================= =================

The figures are the flow's extraction. The base was not timed at 7.246 ns in ``func`` on its own, so its cell is empty. No slew or capacitance miss is left in the flow's extraction of either round.

``signoff run signoff/jd_top_eco.toml --record -j 6`` from a clone of 9cf0ff5 on round 2's final database took about 75 minutes and ended::

    PASS  electrical   19 of 19 items passed, 742 s
    PASS  slack        30 of 30 items passed, 754 s
    PASS  frozen       5 of 5 items passed, 362 s
    PASS  drc          3 of 3 items passed, 3868 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN jd_top_eco (not signed off): 30 passed; open: size; not applicable: rebuilt, levels, record

Setup is +0.086 ns at 7.246 ns and hold +0.028 ns at the fast corner, in both modes. Function on the RTL and on both netlists (24 of 24), equivalence, crossings, power (134.3 mW) and IR drop (0.46% on VDD), routing, antennas, DRC, LVS and the goals pass. The goals check counts 7 cells added and 16 moved, 0.014% of instances moved and 0.34% of cell area added. The pending rows of setup and capacitance of the rounds on trial K are removed, and the run renewed the ``jd_top_eco`` rows of ``runs/signoff.csv``.

``tests/antenna/run.sh`` on round 2's GDS passes with the same four gates at 200.4 to 200.5 as the base. The own checks pass on it, each run on its own at 9cf0ff5: the scan shift through the base's nine chains, the four-state simulation after reset, and the floorplan check with the macros compared with the base (52.8%, 1,797,036 um2). ``make handoff`` at 9cf0ff5 built the views of both steppings from trial M and its round 2.
