Routed database of 0a65da5
==========================

Commit 0a65da5 holds the RTL with the four operand read buses and the crossbar control from registers (run records Operand buses and Crossbar control from registers). Its global route met setup with +0.059 ns and no overflow, and its detailed routing reached zero router violations after the fifteenth pass in an earlier run that was stopped in its first antenna round. This run went on from the saved fourteenth pass to GDS with the flow of 162fffa's parent (e5a9908), on 8 threads for routing and the post-route stage and 7 for the final stage, and the final database was then judged by one complete ``signoff run signoff/jd_top.toml --record -j 7``.

Detailed routing and antennas
-----------------------------

``make route`` opened the saved pass (3 violations), took 3 min 34 s for pin access and reached zero in five short passes. ``check_antennas`` then found 83 nets. The first round placed 111 diodes and 3 jumpers, and the router's new run went 3,272, 335, 205, 3, 0. The second round placed 2 diodes (92, 4, 0), and the third check found none. ::

    [INFO ANT-0002] Found 83 net violations.
    [INFO GRT-0015] Inserted 111 diodes.
    [INFO GRT-0302] Inserted 3 jumpers for 2 nets.
    router markers 0, antenna rounds 2

The stage took 27 minutes from the saved pass.

Post-route stage
----------------

The routed database was extracted in a session of its own (``eco_before``) before any repair. It read setup -0.736 ns (TNS -9.9 ns, 33 endpoints) at the slow corner against +0.059 ns at global route, and hold -0.046 ns at the fast corner (5 endpoints). ``signoff run --only`` on the same database, finished without the post-route stage in a separate checkout, gave the same setup figure and the same worst path, so the flow's extraction and sign-off agree. The worst path starts at a registered control bit of the crossbar and fans out through ``sg13g2_buf_1`` cells that drive 0.21 pF each with a slew of 1.34 ns::

     3    0.09    0.46    0.46    4.57 v fanout24428/X (sg13g2_buf_1)
     4    0.18    0.16    0.36    4.93 v u_crossbar/wire24429/X (sg13g2_buf_8)
     8    0.07    0.36    0.44    5.37 v u_crossbar/fanout24425/X (sg13g2_buf_1)
     2    0.03    0.25    0.35    5.72 ^ u_crossbar/_34416_/Y (sg13g2_inv_1)
     4    0.21    1.34    1.09    6.82 ^ u_crossbar/fanout20054/X (sg13g2_buf_1)
     8    0.21    1.35    1.31    8.13 ^ fanout33977/X (sg13g2_buf_1)
     ...
    u_crossbar/mem_wdata[332]$_SDFFCE_PP0P_/D   10.49   11.23   -0.74 (VIOLATED)

``make eco`` then repaired with its defaults (two sizing rounds of the 100 worst endpoints, hold margin 0.05 ns)::

    eco electrical repair: 18 new, 1 resized, 0 back to the old size, largest displacement 68.00 um, 38 nets on changed cells
    eco setup sizing 1: setup wns -0.051 tns -0.1, 1 failing endpoints
    eco setup sizing 2: setup wns 0.001 tns 0.0, 0 failing endpoints
    eco hold repair: 112 new, 0 resized, 0 back to the old size, largest displacement 57.37 um, 222 nets on changed cells
    eco: 130 cells added, 5 removed, 22 resized, 12 moved (0.01% of 115399 instances, largest 8.10 um), 352 nets routed again (130 of them new)

The change set is as small as the stage was built for, but the router took 33 passes over it: 8,184, 3,123, 2,696, 1,883, 1,158, 752, 555, 350, 262, 256, 184, 181, 104, 104, 65, 35, 35, 35, 35, 7, 7, 5 (six passes), 3, 3, 1, 1, 1, 0. Its first pass left 6,500 shorts on Metal2 to Metal5, spread over the rerouted nets, whose new guides run through gcells that the routed wires already fill. One antenna round (8 nets, 21 diodes and a jumper) followed, with 579, 58, 31, 0. The stage took 2 h 14 min, of which about 1 h 50 min were routing.

The new extraction read setup -0.580 ns (TNS -3.0 ns) at the slow corner and hold +0.050 ns (slow) and -0.000 ns (fast) in the flow constraints. The sizing had read +0.001 ns on the resizer's figures. The worst path is now another control bit of the same kind (``write_need[3]``, whose flip-flop drives 0.27 pF directly, then the same ``sg13g2_buf_1`` fanout tree into ``mem_wdata[216]``). Against 7.246 ns the layout reads -0.852 ns (TNS -22.4 ns).

Scan mode hold
--------------

Sign-off on the database before the post-route stage found hold misses in the ``scan`` mode from ``scan_en`` to the scan enables of the core's flip-flops, -0.615 ns at the fast corner over 962 endpoints (-0.644 ns at slow, -0.653 ns at typical)::

    Startpoint: scan_en (input port clocked by fe_clk)
    Endpoint: gen_lane[1].u_lane/tree_tag[1]$_DFF_P_
    ...
                    0.0242    0.0054    0.5339 ^ u_chip_buffer/u_writer/pointer_q[1]$_SDFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                              0.0000    0.5339 v input external delay
    ...
                                       -0.6147   slack (VIOLATED)

The scan mode times ``scan_en`` from both clocks, since the front end's chain shifts on ``fe_clk``. Its input delay from the front-end clock counts from that clock's mean arrival (0.53 ns at the fast corner), while the core's flip-flops are clocked 1.6 to 2.2 ns after the port. The flow constraints time ``scan_en`` from the core clock only and bound it from the front end with a false hold path, so no stage repaired it. The post-route stage now adds delay cells (``sg13g2_dlygate4sd3_1``) after the port's input buffer, one at a time, until this hold, taken as the flow's hold from the core clock less the difference of the two mean arrivals at each corner, meets 0.1 ns (162fffa). On the routed database three cells read +0.120 ns. The base database of this run was made before that change and keeps the miss (-0.562 ns at the fast corner in the flow's own report of the ``scan`` mode). The first ECO round at 138 MHz carries the change.

Sign-off
--------

``signoff run signoff/jd_top.toml --record -j 7`` judged the final database at 162fffa, whose RTL is that of 0a65da5 (the post-route stage's script of 162fffa differs from the one that made the database only by the ``scan_en`` step above). The verdict was SIGNOFF FAIL, with 26 checks passing, among them bench, gate-level simulation, coverage, mutants (27 of 30 and 17 of 20), equivalence, the RTL proof (4 of 45,524 compare points rest on random cycles), routing, antennas, power, IR drop, DRC (density not checked) and LVS. ``runs/signoff.csv`` holds this run's figures.

================================= ============================== ==============================
Check                             b41e5dd                        0a65da5
================================= ============================== ==============================
setup, slow corner                -1.515 ns, TNS -18.8 ns        -0.580 ns, TNS -3.0 ns (27)
setup against 7.246 ns            -1.787 ns, TNS -35.3 ns        -0.852 ns, TNS -22.4 ns (flow)
hold, ``func``, fast corner       +0.005 ns                      -0.021 ns (2 endpoints)
hold, ``scan``                    passes                         -0.653 ns (typical), 954 at fast
slew, capacitance, fanout (slow)  82, 14, 0                      12, 29, 1
clock-pin slew at typical         390.65 ps at 17 pins           224.66 ps at 3 pins
port register skew, ``func``      passes                         1.275 ns (slow, at most 0.5)
port register skew, ``scan``      passes                         1.385 ns (slow, at most 1.2)
crossings                         passes                         fails (core reset copies)
power on the workload             138.8 mW                       128.5 mW (47.9 mW clock)
IR drop                           0.51%                          0.42% (5.04 mV)
cells at synthesis                92,232                         98,021
cell area                         1,803,862 um2                  1,854,112 um2
================================= ============================== ==============================

``crossings`` fails on the core reset synchronizer, whose first stage feeds the 13 copies of the second stage as well as the second stage itself::

    fail reset/core_rst_n: core_rst_n to u_core_reset_sync.u_sync.sync_stage0_q: stage 1 of 2
    (u_core_reset_sync.u_sync.sync_stage0_q) must feed one flip-flop of its own clock and nothing else,
    and feeds u_core_reset_sync.u_sync.gen_copy[10].sync_copy_q, ...

The copies now form a third stage behind the second (37b155e), so a core reset acts one edge later, and the testbench judges the ports from the fifth cycle of a core reset instead of the fourth. Every bench run, coverage and the mutant draws (27 of 30 and 17 of 20) pass on that RTL, and ``signoff run --only crossings`` passes on a floorplan database of its synthesized netlist. It has not been laid out.

The ``func`` hold misses are two scan-chain inputs (``scan_in[1]`` to ``u_sequencer/u_kalman/hold_round_shift[4]``, -0.021 ns at the fast corner), which the post-route stage's hold repair left at -0.000 ns on its own extraction. The ``scan`` hold misses are those of ``scan_en`` described above. The worst setup path, the slew misses (3.0 ns at ``u_crossbar/_34023_/A``, against 2.507 ns) and the capacitance misses lie in the crossbar's write-data selection and the read-bus registers. The ``sg13g2_nand3_1`` that drives the worst path's 0.22 pF (``u_crossbar/_11511_``) stands 351 um north of the ``sg13g2_nand2_1`` that it feeds beside the write-data register, so the register's input logic is split across the hub with one small gate driving the wire between. The fanout miss is the first tree buffer of ``u_fr2``'s read-register clock (16 loads, at most 8). The clock-pin slew misses are three front-end write-data registers, and the port register skew in ``func`` is set by six lane registers (``gen_lane[1].u_lane/total_tag[7]`` 1.27 ns after the mean arrival at the slow corner), which the specification counts as port registers.

Wire estimates
--------------

``make correlate`` on the final database compares the three parasitics (run record Wire estimates against the extracted layout)::

    extracted  slow setup wns  -0.580 tns      -3.0, fast hold wns  -0.000 tns   -0.000
    global     slow setup wns  -0.287 tns      -1.0, fast hold wns  -0.021 tns   -0.021
    placement  slow setup wns  -0.776 tns     -27.6, fast hold wns  -0.063 tns   -0.275

On the same netlist global route reads 0.29 ns above the extraction, against 2.18 ns on 00ed8dd before the wire figures were fitted. Of the 50 nets with the largest extracted capacitance on the worst paths, the median net carries 11% more capacitance extracted than on its guides (0.64 to 1.42 times) and 20% more resistance (0.90 to 2.24 times), and the routed nets have 1,202 vias where the guides count 871. The stage figures differ more: the global-route stage read +0.059 ns on its own netlist, and the routed database before the post-route stage read -0.736 ns. Between them lie the 113 antenna diodes and the post-route stage's changes, and what moved the worst path between those stages has not been traced.

Hold cells and read wires
-------------------------

The clock tree's hold repair started from -1.477 ns at the slow corner (-0.749 ns at fast) over 2,390 endpoints and added 2,829 hold cells, 102 of them on SRAM inputs. Global route added 7 and the post-route stage 112, 2,948 in all against the 2,000 that the plan carries. The worst setup from each macro's read registers, read on the final database with its extraction at the slow corner (registers whose names begin with ``rdata``), is +3.15 ns (``u_cb3``) to +5.48 ns (``u_cv1``), and +1.70 ns for ``u_fr1``, whose worst path ends at ``scan_out[6]``.

Reset copies as a third stage, through global route
---------------------------------------------------

The RTL of 37b155e (the reset copies behind the second stage) was synthesized and placed by ``.ci/run`` on a clean clone of 12c4191, whose landing checks passed in 34 min 30 s. Placement read -0.38 ns at the slow corner, against -0.32 ns for 0a65da5. The placed database was copied into a build folder of its own (``build/flow-37b``), whose stage signatures are content hashes and so matched, and taken through the clock tree and global route on 5 threads:

======================================== ============= =============
Stage, slow corner after repair          0a65da5       37b155e
======================================== ============= =============
placement                                -0.32 ns      -0.38 ns
clock tree                               -0.330 ns     -0.782 ns
hold cells added at the clock tree       2,829         2,587
global route, after its repair           +0.059 ns     +0.098 ns
hold at global route, fast corner        -0.063 ns     -0.101 ns
global-route demand, Metal2 to Metal5    1,106,812     1,090,749
overflow                                 0             0
======================================== ============= =============

After the clock tree the worst path runs from a reset copy to the enable of lane 0's clock gate, through an ``sg13g2_nand4_1`` that drives 0.26 pF (4.69 ns of slew). At global route, hold repair took setup from +0.005 to -0.943 ns and the antenna diodes to -1.529 ns before the stage's last repair brought it to +0.098 ns. After the hold repair the worst path had the shape of the 133 MHz layout's worst path, from ``u_crossbar/pw_need[4]`` through ``sg13g2_buf_1`` fanouts and an ``sg13g2_o21ai_1`` that drives 0.20 pF (2.96 ns of slew) into the SRAM address register ``mem_addr[38]``. How the hold repair moved it there has not been traced. Detailed routing of this database was started on 6 threads with its passes kept and stopped after 30 minutes, with its first pass saved.

Not run
-------

The post-route stage's ``scan_en`` step and its two-session route are not in this database. The RTL of 37b155e (reset copies as a third stage) has not been laid out. The design review's hold-cell figure counts the repair logs, not the cells left in the final database.
