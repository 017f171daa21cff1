Layout of the RTL of 078e59b (trial H)
======================================

The RTL of commit 078e59b, with the pairing and ordering faults fixed (run record Five pairing and ordering faults in the RTL of 37b155e), was laid out again from synthesis by ``make final gds`` at that commit, with the flow of trial G (d46b838 up to the route, the post-route stage of 3f5e666) and 8 threads. The crossbar's logic did not change, apart from one register that the sequencer now also reads, and the sequencer, decoder and chip tracker gained a few gates and about ten flip-flops. The run was stopped after global routing. The figures below are those of the flow's own reports.

Placement
---------

Placement ended with setup at -1.578 ns and TNS -11.0 ns in ``func`` at the slow corner, against -0.38 ns for the RTL of 37b155e with the same flow. The worst paths end at the crossbar's macro request registers (``mem_req[0]``, ``mem_req[5]``, ``mem_req[10]``), from an operation in the skid register through the conflict check of all eleven macros, and three of their gates drive long wires::

    0.133  0.650  0.526  1.257 v u_crossbar/_29137_/Y (sg13g2_nand2_2)
    0.059  1.216  1.166  2.423 ^ u_crossbar/_29138_/Y (sg13g2_a221oi_1)
    0.120  1.623  1.361  4.247 v u_crossbar/_29143_/Y (sg13g2_nand3_1)
    0.208  1.341  1.125  8.065 ^ u_crossbar/_38149_/Y (sg13g2_nor2_2)
                              -1.578   slack (VIOLATED)

Since the crossbar is unchanged, the difference comes from where the placer put the same logic once the netlist around it changed. The request registers sit beside their macros, so the check and its broadcast cross the die in one cycle.

Clock tree and global route
---------------------------

================================================== ========= ========= =========
Point (slow corner setup, fast corner hold)         WNS (ns)  TNS (ns)  Hold (ns)
================================================== ========= ========= =========
placement                                           -1.578    -11.0     -0.447
tree stage, after setup repair on its global route  -2.102    -11.9     -0.553
tree stage, after hold repair (845 cells, 71 on
SRAM inputs)                                        -3.010    -54.2     -0.076
global route, before repair                         -3.068    -57.8     -0.092
global route, after setup and hold repair           -1.747    -13.5     +0.050
global route, second repair after the diodes        -1.699    -14.7     +0.027
================================================== ========= ========= =========

The global route had no overflow (Metal2 53%, Metal3 56%). Trial F's tree stage stood at -1.005 ns with the same scripts, and its global route repair reached +0.049 ns. Here the repair left nine request registers failing, ``mem_req[10]`` at -1.67 ns, ``mem_req[5]`` at -1.64 ns and ``mem_req[0]`` at -1.29 ns down to ``mem_req[9]`` at -0.51 ns, and the next endpoints at -0.06 ns. Read on the global route of ``grt.odb`` with the cells' places, the worst path leaves the skid register in the hub at (982, 1263) um and runs through gates at (1635, 1255), (1888, 956), (1606, 1217), (1609, 726) and (1607, 465) before it reaches ``mem_req[10]`` beside its macro at (2490, 216). Its gates sit along the hub's east side, between x 1,430 and 1,890 um and y 465 and 1,255 um, so the conflict check of eleven macros is spread over 800 um in one cycle. The skid register's own bits moved east with them. On the placed database ``skid[238]`` sits at (1885, 949), ``skid[240]`` at (1899, 627), ``skid[245]`` at (1547, 469) and ``skid[246]`` at (1767, 465) um, each beside the address and write-busy registers of the macros that it feeds, while the sequencer's operation registers that load it sit near x 920 um. Why the placer put them there was not found. For comparison, the RTL of 37b155e was placed again on this machine with the same flow (a scratch copy of commit cd524b2 with that RTL, 8 threads). It gave -0.381 ns and TNS -3.95 ns, as its earlier runs did, and there the same cone stays in the middle of the hub::

    PATH mem_req[10] slack 0.063560
      u_sequencer/op_rd[0]$_DFFE_PP_/Q      sg13g2_sdfrbpq_2     968.2   548.1 arr 0.712
      u_crossbar/_29335_/Y                  sg13g2_a221oi_1     1231.7  1058.4 arr 2.670
      u_crossbar/_29343_/Y                  sg13g2_nand4_1      1229.3   669.1 arr 3.506
      u_crossbar/_37208_/Y                  sg13g2_nor2_2       1240.8   657.7 arr 5.929
      u_crossbar/wire16580/X                sg13g2_buf_8        1939.2   449.8 arr 6.674

So the tools repeat, and the few gates and flip-flops that the fixes added moved the placer's result for logic that they do not touch. Detailed routing was not started, because the global route was 1.7 ns from closure, and the run was stopped there. A shorter cone needs either the waiting-write flags registered nearer the skid register or the check's gates kept together by placement. Neither was tried.

What was not run
----------------

Detailed routing, the post-route stage, the final extraction, the ECO rounds and sign-off of this RTL have not run. Their figures in the README are those of trial G and its rounds, on the RTL of 37b155e.
