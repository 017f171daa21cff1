Layout of the RTL of 078e59b (trial H)
======================================

The RTL of commit 078e59b, with the pairing and ordering faults fixed (run record Five pairing and ordering faults in the RTL of 37b155e), was laid out again from synthesis by ``make final gds`` at that commit, with the flow of trial G (d46b838 up to the route, the post-route stage of 3f5e666) and 8 threads. The crossbar's logic did not change, apart from one register that the sequencer now also reads, and the sequencer, decoder and chip tracker gained a few gates and about ten flip-flops. The run was still routing when this record was written. The figures below are those of the flow's own reports.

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
================================================== ========= ========= =========

The global route had no overflow (Metal2 53%, Metal3 56%). Trial F's tree stage stood at -1.005 ns with the same scripts, and its global route repair reached +0.049 ns, so this run starts its routing 2 ns further from closure, on the same family of crossbar paths.

What was not run
----------------

Detailed routing, the post-route stage, the final extraction, the ECO rounds and sign-off of this RTL had not run when the session ended. Their figures in the README are those of trial G and its rounds, on the RTL of 37b155e.
