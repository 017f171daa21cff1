Rebuffer chains in setup repair
===============================

The placement of bf634d5 on the frozen outline read -2.300 ns, while the setup repair's own summary ended at -1.349 ns. The difference lies in one path, from the crossbar's skid flag to ``mem_req[8]``, through 38 ``sg13g2_buf_1`` in series (``rebuffer29538`` to ``rebuffer29618``), each on a net with a single sink. Their numbers rise from the load towards the driver. The repair buffered the driver's net, whose only load was its own previous buffer, again and again, and put each new buffer where the last one stood. In the repair's session the chain therefore has no wire, and the path read -1.138 ns, better than the repair's worst endpoint, so the repair never came back to it. Legalization spread the 38 buffers over about 20 um, and on parasitics estimated after it the same session read -2.328 ns on that path. The stage's last slack line (-1.35 ns) was printed without estimating the parasitics again after the last legalization, so it still gave the repair's figure.

Setup repair without any buffering is not a cure. On the same netlist it stopped at -2.965 ns (TNS -1,379.8 ns), because the start at -9.0 ns has long wires that only buffers mend.

Fix
---

After the setup repair, placement legalizes and estimates parasitics, then removes every ``rebuffer`` buffer whose input or output net has one sink and another ``rebuffer`` buffer at its other end (``remove_rebuffer_chains`` in ``flow/scripts/load.tcl``, which never calls ``remove_buffers`` without names, since an empty list strips every buffer). It legalizes again and runs a second setup repair with ``-skip_buffering``. The second pass runs whether chains were found or not, because one pass of the first repair ends with about 2,000 failing endpoints in any case. The last slack line of the stage is now read on parasitics estimated after the last legalization. The clock-tree stage strung the same kind of chain (131 buffers, 19 of them in series on the crossbar's write data, -2.237 ns), and the global-route stage also repairs with buffering, so both remove chains after their setup repair and, when any were found, repair once more without buffering.

The placement of the netlist of bf634d5 with the fix (flow of 4662bf3, 4 threads) prints::

        final |      38 |     415 |      134 |      0 |    54 |    +0.1% |   -1.349 |     -237.5 |    -1308.4 |   2368 | u_crossbar/lane_a\[22\]$_DFF_P_/D
    removing 38 buffers of rebuffer chains
           0* |       0 |       0 |      134 |      0 |     0 |    +0.0% |   -1.418 |     -247.4 |    -1407.2 |   2458 | u_crossbar/mem_req\[7\]$_SDFF_PN0_/D
        final |      82 |     891 |      134 |      0 |   191 |    +0.1% |   -0.643 |      -20.0 |       -2.8 |     12 | u_crossbar/mem_req\[7\]$_SDFF_PN0_/D

and its timing report, in ``func`` with ideal clocks::

    worst slack max -0.597
    tns max -3.485
    worst slack min -0.464

Placement
---------

Setup is read in ``func`` at the slow corner with ideal clocks, hold over both corners. The placements on 4 threads shared their 4 cores with up to three other runs, so their times are long.

================================================ ============= ========= ========== ========= ========= ======== ========
RTL                                              Flow          WNS (ns)  TNS (ns)   Hold (ns) Cells     Threads  Time
================================================ ============= ========= ========== ========= ========= ======== ========
bf634d5, registered boundaries                   one repair    -2.300    -1,321.7   -0.464    99,460    8        19 min
bf634d5, registered boundaries                   chains out    -0.597    -3.5       -0.464    99,460    4        26 min
main before the boundaries, 2bbf9dd netlist      one repair    -1.621    -1,808.6   -0.508    92,486    8
main, ea2c8d6                                    chains out    -0.357    -4.3       -0.520    92,247    4        20 min
70df7b5, step register and skid check            one repair    -0.984    -885.6     -0.510    99,130    4        15 min
70df7b5, step register and skid check            chains out    -0.837    -119.1     -0.510    99,130    4        28 min
1335ad0, skid load from the incoming word        chains out    -0.525    -2.4       -0.497    99,204    4        27 min
================================================ ============= ========= ========== ========= ========= ======== ========

Cells are those of synthesis. The main row before the fix is the netlist of the run record Placement, clock tree and global route on the frozen outline. The 70df7b5 row with one repair found no chain under the flow of 6a2fb5f, which then skipped the second pass, and it shows what the second pass is worth on its own. With the fix, main's RTL places within the 0.38 ns that the registered boundaries were meant to reach. This branch missed it by 0.22 ns at bf634d5 and misses it by 0.15 ns at 1335ad0.

The worst paths of this branch with the fix are the crossbar's macro requests (``pw_need`` into ``mem_req[7]``, ``[6]`` and ``[3]``, -0.525 to -0.597 ns), the Kalman unit's plan register from its stream select (``turn`` into ``plan[368]``, -0.568 ns) and the Kalman load chain (``hold_valid`` into ``hold_read``, ``drafted`` and ``hold_a``, -0.182 ns and better). Main's are the third lane's round stage (-0.357 ns) and the read wire of ``u_tp`` into ``shared_q`` (-0.349 ns). At 1335ad0, 15 endpoints fail: the crossbar's macro requests from ``pw_need`` (-0.131 to -0.525 ns), two lane result registers from their scale shift (-0.342 and -0.078 ns), a write enable from a reset copy (-0.116 ns) and seven paths within 0.04 ns, among them ``slot_pop`` into the decoder's head entry and the command port into ``cmd_ready``.

RTL
---

The step register of the Kalman unit now completes from its registers alone: the step is done when every lane still owed has its credit, no two of them clash on a read port, and at most one of them carries a pivot on a last step. This is the outcome of the lane-by-lane arbitration when it takes every owed lane, and an assertion holds the two equal. The load enables of the step, draft and plan registers then skip that arbitration, and the load chain left the 20 worst paths of 70df7b5. The crossbar checks the skid register and the incoming word against the pending macros before the skid flag selects. As first written (70df7b5), the skid register's load still passed that select, and its 230 enables became the worst paths (-0.78 ns from ``pw_need``). Since ``ready_q`` is always the inverse of the skid flag (an assertion holds it), the load now needs only the check of the incoming word. With both changes (1335ad0), no path of the Kalman load chain or of the skid register is among the 20 worst.

Every change is exact. The unit benches, the nine runs of the top-level testbench (also built with assertions on), the KAL bench and the engine bench pass, with the same cycle counts as before: 69,956 cycles for the fully loaded slot in the workload run and 68,844 and 69,826 in the KAL bench. The pivot loop is unchanged.

Clock tree and global route
---------------------------

The placed netlists of bf634d5 and 1335ad0 with the fix were taken through the clock tree (``flow/scripts/cts_tree.tcl`` on 4 threads), and the first of them into global route. The main row is from the run record Placement, clock tree and global route on the frozen outline, with the flow before the fix.

========================================== ========= ========== ========== ========== ========== =========
Run                                        WNS (ns)  TNS (ns)   Hold slow  Hold fast  Hold cells Time
========================================== ========= ========== ========== ========== ========== =========
main, 2bbf9dd netlist, tree                -0.904    -25.1      +0.103     +0.050     1,336
main, 9aa9b71 flow, global route           -0.767    -7.0       +0.006                           16 min
bf634d5, tree, chains kept                 -2.237    -69.2      +0.094     +0.049     1,549      9 min
bf634d5, tree, chains out                  -1.136    -9.0       +0.094     +0.049     1,547      11 min
1335ad0, tree, chains out                  -0.882    -4.5       +0.165     +0.049     1,406      9 min
========================================== ========= ========== ========== ========== ========== =========

After the tree the worst path is the reset port into its synchronizer's first stage (-1.136 ns), whose budget counts from the clock's latency at the registers. The first register path is the crossbar's ``mem_req[7]`` (-0.94 ns). For 1335ad0 the tree stage removed 119 chain buffers, and the reset port is again the worst path (-0.882 ns), ahead of a reset copy (-0.70 ns).

Global route of the bf634d5 netlist did not finish. Its pin access took 12.5 minutes on the shared cores, and its first global route reported overflow and went on into the extra iterations that remove it (up to 50). It was at the 38th of them after 86 minutes of the stage when it was stopped. No global-route figure is therefore given for this branch. Main's route of 9aa9b71, on a netlist with fewer cells, had no overflow.

Not checked
-----------

Detailed routing, extraction, sign-off, gate-level simulation, equivalence and the RTL proof were not run on any of these netlists. Main's RTL and 70df7b5 did not go through the clock tree or global route with the fix. Global route of 1335ad0 was started after its tree and stopped after 7 minutes, since it could not finish in the time left, and its overflow is not known.
