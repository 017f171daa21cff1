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
