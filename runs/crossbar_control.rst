Crossbar control from registers
===============================

The crossbar with four shared read buses, commit 823f9bf (run record Operand buses), placed at -1.368 ns of setup slack (TNS -28.9 ns) at the slow corner, against -0.54 ns for the RTL before it. Almost every failing endpoint was a control register of the crossbar: the memory requests (worst), the queue heads, the idle flag, the step bits of the first lane-control stage, the queue pointers and fill counts, the write enables, the pivot-unit enable and the ready flag. The worst path ran from a pivot-write flag (``pw_need``) through the set of macros with a request waiting, the issue checks of the new and the held operation and the read select into ``mem_req[1]``. It had about 20 cells and crossed the hub four times between y = 483 um and y = 910 um, with an ``sg13g2_nand3_1`` and an ``sg13g2_a221oi_1`` driving about 0.1 pF each (1.09 and 1.75 ns).

Cause
-----

Two reductions over all eleven macros sat in series in one cycle. The waiting set was an OR of the pivot write and the three queue heads, and the issue check reduced it against the operation's reads. The lane grants were a third reduction of the heads, and they fed the write selects, the queue pointers and the heads themselves. The request, write-enable and address registers are pulled toward their macros, so the end of each reduction also drove a long wire.

Fix
---

* The lane grants and the waiting set are registers, loaded from the next queue heads and the next pivot write. The grants and the order of every access are unchanged, and two assertions compare both registers in every cycle with the values decoded from the heads.
* The issue check reads a copy of the waiting set of its own, and each macro's address register takes the skid flag from a copy of its own. All of them are kept, since synthesis merged the first build's unkept originals into the kept copies.
* The idle flag takes a word as busy when it is taken or held, which is the same value without the issue check on its path.
* In the formatter, each half of the soft-value saturation shifts by a kept copy of the shift, after that path became the worst one in the second run.

The nine testbench runs print the same logs as before the change, and the fully loaded slot takes 73,956 cycles. The engine bench passes all five cases (tracked slot 72,844 cycles). Each new assertion was made to fail once by a scratch build with a wrong next state or a wrong copy.

Results
-------

Every run is ``make place`` on 6 threads, from synthesis. Setup is read at the slow corner with ideal clocks after the placement repair:

============================================ ============ ============ ================================================
RTL                                          Setup WNS    Setup TNS    Worst endpoint
                                             (ns)         (ns)
============================================ ============ ============ ================================================
823f9bf, before                              -1.368       -28.9        ``u_crossbar/mem_req[1]``
336e141, registered grants and waiting set   -0.085       -0.2         ``u_sequencer/u_kalman/hold_tag[23]``
15bb13b, every copy kept                     -0.385       -3.4         ``u_formatter/soft_q[1]``
16e09c2, formatter shift copies              -0.324       -2.4         ``u_sequencer/u_kalman/plan[352]``
============================================ ============ ============ ================================================

No crossbar control register is among the 40 worst endpoints of any of the three runs. The worst crossbar endpoints are within 0.02 ns of zero (``mem_wmask[21]`` at -0.020 ns and ``wq_grant[2]`` at +0.009 ns in the last run). The worst endpoints of the second and third runs lie outside the crossbar. In the second run a register of the formatter's output stage was placed at the end of a 0.13 pF wire behind ``sg13g2_buf_1`` fanout trees, and in the third the Kalman unit's plan registers are the worst, as they were at -0.30 ns before the change. The ten worst endpoints of the last run::

    -0.324  u_sequencer/u_kalman/plan[352]
    -0.319  u_sequencer/u_kalman/plan[119]
    -0.301  u_sequencer/u_kalman/plan[274]
    -0.228  u_sequencer/u_kalman/plan[368]
    -0.184  u_sequencer/u_kalman/plan[137]
    -0.163  u_sequencer/u_kalman/plan[351]
    -0.143  u_sequencer/u_kalman/plan[359]
    -0.138  u_cmd_decoder/cmd_ready
    -0.130  u_sequencer/u_kalman/plan[126]
    -0.123  u_sequencer/u_kalman/plan[342]

The last run meets the target of -0.38 ns at placement by 0.06 ns.

Clock tree and global route
---------------------------

Commit 0a65da5, whose RTL and flow are those of 3a6c445, was built from a clean build folder through the clock tree and global route on 5 threads, in 44 minutes from the start of synthesis.

======================================== ============= =============== =============
Stage, slow corner after repair          8f8f952       823f9bf         0a65da5
======================================== ============= =============== =============
placement                                -0.536 ns     -1.368 ns       -0.32 ns
clock tree                               -0.352 ns     -1.829 ns       -0.330 ns
global route                             +0.002 ns     -0.943 ns       +0.059 ns
hold at global route, fast corner        -0.375 ns     -0.144 ns       -0.063 ns
global-route demand, Metal2 to Metal5    1,273,618     1,109,063       1,106,812
global routing time                      11 min 31 s   2 min 49 s      1 min 48 s
cell area at global route                1,861,685 um2 1,828,656 um2   1,851,397 um2
utilization of the rows                  54.7%         53.7%           54.4%
======================================== ============= =============== =============

Setup is met at global route with 0.059 ns to spare and no overflow, and the routing demand stays that of the read buses. The hold misses at the fast corner (0.063 ns, TNS -0.09 ns) are left to the post-route stage. Detailed routing of this database on 6 threads reached zero router violations after its fifteenth pass, in 71 minutes of passes (46,859, 15,236, 14,116, 1,307, 487, 266, 124, 81, 33, 33, 15, 15, 3, 3, 0), against about 5 hours for 352 violations after fourteen passes of 8f8f952. ``check_antennas`` then found 83 nets, and the run was stopped in its first round of antenna repair when the work ended, so there is no saved routed database yet. The router saves no database after a pass that ends at zero, so the newest one kept in the build folder is that after the fourteenth pass (3 violations), from which the stage goes on.

Not checked on these commits: antenna repair, extracted timing, gate-level simulation, equivalence, the RTL proof and the rest of sign-off.
