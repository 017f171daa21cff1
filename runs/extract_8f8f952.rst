Extraction of 8f8f952 before the end of detailed routing
========================================================

Detailed routing of 8f8f952 has not reached zero violations within a working period (run record Detailed routing of 8f8f952, continued), so its wires had never been extracted, and the gap between global route and the routed layout was unknown for this RTL. The database that the routing stage saved after the sixth pass of its resumed run was therefore taken through extraction and sign-off timing, in a separate checkout with its own build folder, while the stage itself went on routing. Every net is routed in that database, but 906 router violations remain, nearly all of them on Metal2.

======================== ======== ======== ======== ========
Router violations        Metal2   Metal3   Metal4   Metal5
======================== ======== ======== ======== ========
metal spacing            277      16       21       0
short                    508      58       14       12
======================== ======== ======== ======== ========

How it was run
--------------

The saved pass was opened with the stage's libraries and flow constraints, and given the routing stage's own ending (``check_antennas``, filler cells, ``global_connect``, ``check_placement``) without its antenna repair, which reroutes. ``check_antennas`` found 105 nets with violations. The result was saved as the stage's ``route.odb``, and ``make eco final gds`` ran from there on 6 threads.

The post-route stage extracted the layout and planned its repair, but its detailed routing starts the router's schedule again over the whole design (34,926 violations at 30% of its first pass, after 14 minutes), so it was stopped, and its repair was not applied. The final stage then ran on the unrepaired database, copied as the post-route stage's output. ``signoff run signoff/jd_top.toml --only parasitics,slack,clocks,electrical,equiv,rtl,structure,placement`` ran on that final database. The checks of routing, antennas, DRC, LVS, power, IR drop, the bench on the netlist and the rest were not run, and the layout would fail the routing and DRC checks.

Timing
------

Setup at the slow corner falls by 0.75 ns from global route to extraction. The flow's own extraction and sign-off's agree to the picosecond.

============================================ =========== ========== ======== =========
Database and timer                           Setup WNS   TNS        Failing  Hold WNS
============================================ =========== ========== ======== =========
global route, estimated parasitics           +0.002 ns   0          0        -0.375 ns
extracted, post-route stage before repair    -0.750 ns   -29.4 ns   155      -0.366 ns
extracted, sign-off (``func``, slow)         -0.750 ns   -29.41 ns  151      -0.366 ns
extracted, against 7.246 ns                  -1.022 ns   -101.6 ns           -0.366 ns
============================================ =========== ========== ======== =========

The worst path starts at a one-hot operand select of the crossbar and ends at a lane operand register::

    3  155.1564  0.8022  0.9419   4.4288 v u_crossbar/b_hot[15]$_SDFF_PP0_/Q (sg13g2_sdfrbpq_1)
    8  165.4193  0.8522  0.9140   5.3428 v u_crossbar/fanout26955/X (sg13g2_buf_1)
    8  109.1889  0.5620  0.7397   6.0825 v u_crossbar/fanout26954/X (sg13g2_buf_1)
    5  289.3655  1.8207  1.5712   7.6537 ^ u_crossbar/_24784_/Y (sg13g2_inv_1)
    1   89.7649  1.6190  1.4429   9.9242 v u_crossbar/_24792_/Y (sg13g2_nand4_1)
                                 10.8804 v u_crossbar/lane_b[19]$_DFF_P_/D (sg13g2_sdfrbpq_1)

Small cells drive the extracted loads of the select fanout and the AND-OR tree, so the routed wires in the crossbar carry about twice the capacitance that global route estimated for them. The repair that the post-route stage planned on this extraction, two sizing rounds and a hold round, would have resized 154 cells and added 178 hold buffers, with 86 cells moved (0.07% of 116,457 instances) and 741 nets to route again. Its own estimate after the sizing rounds was -0.534 ns and then -0.103 ns with 2 endpoints failing, which the stopped routing did not confirm.

Hold misses lie on the pivot register's path into lane 2 (``u_crossbar/pivot_y_q[1]`` to ``gen_lane[2].u_lane/in_a[20]``, -0.366 ns at the fast and typical corners), 62 endpoints at the fast corner, which the post-route stage repairs.

Clocks, electrical and logic
----------------------------

=============================================== ===================================== ==================
Item                                            8f8f952, extracted here               b41e5dd, signed off
=============================================== ===================================== ==================
clock-pin slew at typical, over 150 ps          1 of 13,344 pins, 155.9 ps            17 pins, 390.7 ps
port register skew, ``func`` slow (0.5 ns)      0.786 ns, 1 of 128                    
port register skew, ``scan`` slow (1.2 ns)      1.915 ns, 17 of 13,185                
slew misses, slow                               27, worst 2.801 ns at ``lane_a[55]``  82
capacitance misses, slow                        81, worst 355.9 fF                    14
fanout misses                                   2, read-register clock buffers, 16    
``equiv`` and ``rtl``                           pass (4 of 45,421 points by           
                                                20,000 random cycles)
=============================================== ===================================== ==================

The clock leaves that the tree stage now moves leave one register over the typical slew limit, against 17 on b41e5dd. The two fanout misses are the first tree buffers of the read-register clocks of ``u_cv0`` and ``u_fr2``, each with 16 loads against Liberty's 8. The capacitance misses are the crossbar's fanout buffers (``u_crossbar/fanout26794``, 355.9 fF against 300 fF), the same nets as the worst setup path. ``equiv`` and ``rtl`` pass on this final netlist, so the difference between RTL and netlist found on the first routed database does not recur.

Sign-off's figures: cell area 1,861,685 um2, utilization 61.1% of the core less the macros (the flow's own measure over the placement rows reads 54.7%).

Conclusion
----------

The 0.75 ns between global route and extraction is more than twice the 0.3 ns that the estimates should reach, and it lies in the crossbar's operand multiplexers, the same nets that crowd the band where detailed routing is held up. The next change is therefore to the multiplexers themselves, with fewer and shorter nets from each read register and each select.

Not checked
-----------

The database has 906 router violations and 105 antenna nets, so its parasitics are close to but not those of a clean route. No post-route repair was applied, and nothing here is signed off.
