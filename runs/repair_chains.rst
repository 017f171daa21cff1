Repair chains, reset bound and the order of repair at global route
==================================================================

The netlist with constant tables mapped to logic (run record RTL proof against the synthesized netlist) was taken through placement, the clock tree and global route on the frozen outline, on 8 threads, in a build folder of its own. Three faults of the flow showed up on the way, and each was fixed before detailed routing was started. Figures are at the slow corner unless another corner is named.

Rebuffer chains
---------------

On commit 273c86c the clock tree stage ended at -1.465 ns (TNS -95.9 ns), against -0.904 ns for the netlist before the table change. Its worst path, into ``gen_lane[2].u_lane/round_value[19]``, ran through 23 ``sg13g2_buf_1`` in series, each of fanout one, named by the resizer's setup repair::

     1    0.01    0.08    0.17    7.76 ^ gen_lane[2].u_lane/rebuffer27969/X (sg13g2_buf_1)
     1    0.01    0.10    0.18    7.93 ^ gen_lane[2].u_lane/rebuffer27968/X (sg13g2_buf_1)
     ...
     1    0.01    0.06    0.12   11.20 ^ gen_lane[2].u_lane/rebuffer27532/X (sg13g2_buf_1)
                                 -1.47   slack (VIOLATED)

The placed database held 2 such chains of three or more (49 buffers, the longest 44), the database after the tree 19 (305 buffers, the longest 36). A chain of this kind only adds delay. A first procedure took out every chain of three or more of the repair's own ``rebuffer`` cells and repaired again. On a copy of that clock-tree database:

=========================================== ========== ==========
Step                                        WNS (ns)   TNS (ns)
=========================================== ========== ==========
after the stage's repair                    -1.465     -94.1
chains removed                              -0.893     -59.2
second repair                               -0.823     -4.7
its 9 new chains (94 buffers) removed       -0.823     -4.9
=========================================== ========== ==========

The runs below used that procedure. Each repair stage now uses ``remove_rebuffer_chains`` of ``flow/scripts/load.tcl`` instead, which takes out every ``rebuffer`` cell whose input or output net joins it to another one alone, followed by a repair without buffering, as described in the run record Rebuffer chains in setup repair.

Reset ports
-----------

Both reset ports were timed with half a core period of input delay, counted from a register near the mean clock arrival, and bounded by ``set_max_delay`` of one core period with ``-ignore_clock_latency``. The bound drops the capture clock's latency but keeps the launch latency at the input delay's reference pin, so after the tree the first synchronizer stage had about 0.3 ns for its wire and read -1.21 ns::

                          3.76    7.70 v input external delay
     2    0.16    0.06    0.14    7.87 v input14227/X (sg13g2_buf_16)
                  0.17    0.08    7.96 v u_fe_reset_sync/u_sync/sync_stage0_q$_DFF_P_/D (sg13g2_sdfrbpq_1)
                          7.52    7.52   max_delay
                                 -0.82   slack (VIOLATED)

Each reset port is now timed as an input of its own domain (``fe_rst_n`` on ``fe_clk``) and bounded by one period of that domain to every register input, with both latencies counted, and keeps no hold check (Clocking specification, section Resets). Without the ``set_max_delay``, ``signoff run --only sdc,constrained,exceptions`` failed on the stored 00ed8dd layout (``port_hold: 2 ports are timed against a clock for setup, with hold cut``). With it, all three checks pass there.

Global route
------------

On 273c86c the global-route stage read -0.397 ns after setup repair and -1.426 ns (TNS -11.3 ns) at its end, with hold at -0.066 ns at the fast corner. The first figure was taken before the repair's new cells were legalized and routed. The worst end path ran from the correlator through a crossbar ``sg13g2_nand4_1`` onto a wire of 0.22 pF into ``gen_lane[1].u_lane/in_init[25]``, with 3.9 ns of slew. Detailed routing was started from it by the make target and stopped at 30% of its first pass, since setup was not near met.

Setup repair now keeps the wire-length buffers (``-skip_buffer_removal``), each repair is legalized and routed incrementally before its figures are read, and a second electrical and setup repair follows the hold cells. A first version put that second repair after the antenna repair, where ``repair_design`` stopped on EST-0104 (inconsistent parasitics state). Run on commit 98a5fbf from placement on, with the netlist and the databases up to scan stitching of 273c86c kept (their inputs differed only in constraint lines that these stages do not time and in a procedure that they do not call, so their signatures were renewed by hand in the scratch folder):

=========================================== ========== ========== ========== ==========
Step, 98a5fbf                               WNS (ns)   TNS (ns)   Hold slow  Hold fast
=========================================== ========== ========== ========== ==========
placement                                   -1.260     -156.6
clock tree, after repair                    -0.699     -2.1       +0.070     +0.049
global route, before repair                 -2.999     -41.9      -0.238     -0.121
after setup repair, legalized and routed    -0.331     -1.2
after hold repair, 567 cells                -1.309     -4.6       +0.060     +0.050
after antenna repair, 441 diodes            -1.187     -3.9       +0.056     -0.017
=========================================== ========== ========== ========== ==========

Hold repair at the clock tree added 1,110 cells, 85 of them on SRAM inputs (1,023 and 57 on 273c86c). The flow constraints now give the SRAM clock pins 0.1 ns more hold uncertainty than sign-off, so that routing does not take those inputs below zero again. The worst path after the hold cells runs from ``u_crossbar/a_hot[3]`` through two ``sg13g2_buf_1`` fanout buffers loaded with 0.37 and 0.13 pF into ``gen_lane[0].u_lane/in_a[30]`` (-1.31 ns), so the crossbar's operand selection on the wire into the lanes sets the figure here as in 00ed8dd.

After the tree, the worst setup paths were ``u_tp``'s read wire into ``u_crossbar/shared_q[55]`` (-0.70 ns) and the enable of a lane's clock gate (-0.62 ns). Placement stays at -1.26 ns, inside the lanes' product trees (``tree_im``), against the 0.38 ns that the plan sets.
