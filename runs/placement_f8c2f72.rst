Timing-driven global placement (trial I)
========================================

Trial H placed the RTL of 078e59b with global placement in wirelength and routability mode only, and ended placement at -1.578 ns, with the crossbar's request cone spread along the hub's east side (run record Layout of the RTL of 078e59b). The placer had no notion of which nets were critical, so a small change of the netlist elsewhere could move that cone by several hundred micrometres. The flow had kept timing-driven mode off since its first commit, on the belief that it fails once the flip-flops are scan cells. That was tried again on this machine and does not fail.

Trials
------

Each trial started from ``pdn.odb`` of trial H (the RTL of 078e59b) and ran the flow's own global placement, chain stitching and placement scripts. The scratch runs used a copy of ``global_place.tcl`` with the one option changed.

========================================== ======= ============= ======= ===============
Global placement                           Threads Before repair Failing After placement
========================================== ======= ============= ======= ===============
wirelength and routability (trial H)       8       -7.275 ns     3,574   -1.578 ns
timing-driven, its buffers kept            4       -1.659 ns     26      +0.04 ns
timing-driven, its buffers dropped         4 and 8 -8.190 ns     3,383   stopped
timing-driven, kept but for read registers 8       -1.659 ns     26      +0.04 ns
========================================== ======= ============= ======= ===============

The last row is trial I, ``make build/flow/grt.odb`` at f8c2f72. The buffers were dropped with ``-keep_resize_below_overflow 0``, and that run was stopped after the first repair pass, at -2.853 ns.

With its buffers dropped, timing-driven mode did no better than no timing at all (its first repair pass ended at -2.853 ns, that of trial H at -1.702 ns). A likely cause, not checked, is that its net weights were computed with the buffers in place and the cells were then placed for wires that no longer had them. Both thread counts gave the same placement area (1,845,830.92 um2), so that result is not a matter of threads. Keeping the buffers has one side effect. The timing passes had put a buffer between 74 macro read pins and their read registers, and the step that moves every read register beside its macro pin found a buffer as the driver and left those 74 where the placer put them. That step now removes such a buffer when it drives the register alone and leads back to a macro pin, so all 832 read registers are moved as before::

    [INFO GPL-1013] Total timing-driven delta area: 92353.19 (+5.22%)
    [INFO GPL-1014] Final placement area: 1995110.23 (+12.68%)
    832 read registers moved beside their macros, 516 um on average
    74 buffers removed between macro pins and their read registers

The placement repair of trial I then had 26 endpoints to repair instead of several hundred, and took 4 minutes instead of about 24::

       0* |  0 |  0 |  0 | 0 | 0 | +0.0% | -1.659 | -18.2 | -9.9 | 26 | gen_lane\[1\].u_lane/scale_im\[28\]$_DFF_P_/D
    final |  0 |  3 |  5 | 0 | 3 | +0.0% |  0.013 |  -3.8 |  0.0 |  0 | u_crossbar/lane_init\[45\]$_DFF_P_/D
    Design area 3072812 um^2 57% utilization.
    worst slack max 0.04

Global placement itself takes about 15 minutes on 8 threads instead of 4, which the landing checks also pay.

Clock tree and global route
---------------------------

``make final gds`` went on from this placement with the tree and route scripts of trial H, 8 threads. The figures are those of the stages' own reports, setup at the slow corner and hold the worse of both corners.

================================================== ========= ========= =========
Point                                               WNS (ns)  TNS (ns)  Hold (ns)
================================================== ========= ========= =========
placement                                           +0.04     0
tree stage, after setup repair                      +0.033    0         -0.585
tree stage, on its global route                     -0.323    -1.51     -0.603
tree stage, after hold repair                       -0.326    -1.53     -0.062
global route, before repair                         -0.133    -0.53     -0.019
global route, after setup and hold repair           +0.121    0         +0.022
global route, after the diodes                      -0.175    -0.49     +0.033
global route, second repair                         +0.121    0         -0.032
================================================== ========= ========= =========

Trial H stood at -3.010 ns after the tree stage's hold repair and -1.699 ns at the end of global route. The global route had no overflow (Metal2 51.6%, Metal3 57.3%). The one hold miss left, -0.032 ns, is a read register of ``u_fr1`` into the crossbar's ``halves[469]``, with 0.42 ns of clock skew between them, and is left to the post-route stage. Read on ``grt.odb`` with placement parasitics, the request paths that failed in trial H now have slack to spare: ``mem_req[5]`` +0.85 ns, ``mem_req[0]`` +1.00 ns and ``mem_req[10]`` +1.07 ns, with the conflict check's gates between x 1,540 and 1,640 um.

Detailed route and post-route stage
-----------------------------------

Detailed routing started from this global route, which met setup and missed hold by 0.032 ns at one endpoint. The router's passes left 43,043, 11,600, 10,392, 356, 7, 5, 5 and 0 violations. The first antenna round placed diodes on 58 nets and the second on 1, and the route ended with no marker after 114 minutes on 8 threads (``router markers 0, antenna rounds 2``). The post-route stage's extraction then read::

    eco_before slow: setup wns -0.004 tns -0.004, hold wns 0.047 tns 0.000
    eco_before fast: setup wns 2.243 tns 0.000, hold wns -0.036 tns -0.037

Its setup and hold repair ended at +0.021 ns and +0.051 ns on the resizer's figures, with 56 hold buffers. The stage then stopped in its step for ``scan_en``, which adds delay cells until the hold of ``scan_en`` from the front-end clock meets 0.1 ns::

    Error: eco_repair.tcl, 150 scan_en hold -1.0588505164856559 ns after 8 delay cells

Timing-driven placement had left the port with two buffers (``max_length41233`` and ``fanout29523``) besides its diode, and the step put its cells behind the first buffer that it found, while the worst branch runs through the other one to ``u_crossbar/mem_req[10]``. The core clock reaches its registers 2.35 ns after the front-end clock at the slow corner (3.427 against 1.074 ns mean arrival) and 1.05 ns at the fast one, so that branch read -1.25 ns however many cells the other branch got. The step now puts its first cell on the port's net, ahead of every branch but the diode, and the stage was started again from the same routed database at eddcede.

The second run of the stage added 4 delay cells on ``scan_en`` and routed 160 nets again with no marker and one antenna round. ``make final gds`` then wrote the final database, its GDS and the picture (``runs/layout.png``)::

    eco scan_en: 4 delay cells, hold from the front-end clock 0.220 ns
    eco: 76 cells added, 0 removed, 5 resized, 2 moved (0.00% of 111555 instances, largest 3.36 um), 160 nets routed again (76 of them new)

======================= ========= ========= ===============
Final database          WNS (ns)  TNS (ns)  Hold, fast (ns)
======================= ========= ========= ===============
``func``, 7.518 ns      -0.013    -0.013    +0.046
``scan``                +4.747    0         +0.046
``func`` at 7.246 ns    -0.285    -2.567    +0.046
======================= ========= ========= ===============

Sign-off of trial I
-------------------

A complete ``signoff run signoff/jd_top.toml -j 6`` from a clone of 8589821 (RTL of 078e59b) judged trial I's final database after the RTL had moved on to d4336c7, without ``--record``. It passed 27 checks, among them function on the RTL and both netlists (24 of 24 gate-level items), coverage, mutants, equivalence, crossings, clocks, power (124.85 mW), IR drop, routing, antennas, DRC and LVS. Three stayed open and one failed::

    fail setup/func/slow_1p08V_125C: -0.01319 ns (at least 0), gen_lane[0].u_lane/pre_common_multiplicand[7]$_DFF_P_/Q to gen_lane[0].u_lane/tree_re[18]$_DFF_P_/D; 1 of 28468 endpoints miss
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_crossbar/halves[51]$_DFF_P_/Q 308.7 fF (at most 300)
    fail setup_slack_ns: -0.01319, recorded as -0.43715 (within 0.15)
    SIGNOFF FAIL jd_top (not signed off): 27 passed; failed: record; open: size, slack, electrical

The record check fails because the run was not recorded, and size is open on its pending row. Slew and fanout pass, and hold passes in both modes (+0.046 ns). The bench note read ``the runs took 61 s in all``, on a machine that also ran the flow on 8 threads.

The capacitance miss was already in the routed database (0.31 pF on the extraction before the stage), one of 16. The stage's electrical sizing looked its drivers up by the names that the timer prints, with bare bus brackets, which the database does not find, and it also skips every cell with a pin on a clock net, which takes in all registers. The resizer's repair then reported 17 nets repaired with 16 buffers, none of them on the 0.73 mm net of ``u_crossbar/halves[51]``. The stage now finds escaped names, which alone changes nothing for registers. A stage that also put an ``sg13g2_buf_4`` beside each register that missed was run on trial I's route (8 threads, scratch copy of 8589821 with that change). It added 16 such buffers, 77 cells in all, routed with no marker and one antenna round, and left no capacitance miss in its own extraction, but hold at the fast corner fell to -0.043 ns, where this run's stage had ended at +0.046 ns::

    eco_after fast: setup wns 2.242 tns 0.000, hold wns -0.043 tns -0.091

The worst hold path runs from ``u_tp/rdata[33]`` through the new buffer to ``u_crossbar/halves[33]``, because the buffer drives the long wire faster than the register did and the hold repair, which ran before the new nets were routed, did not see it. The change was not kept, so the registers' capacitance misses stay open.

Not checked
-----------

The ECO rounds, the own checks and the hand-off views have not run on trial I. The trial H figures before repair are read from the placement log of the landing checks at f83fdc7, which has the same RTL and flow. Hold at placement was not reported by this run, since ``place_timing.txt`` is a target that ``make build/flow/grt.odb`` does not rebuild.
