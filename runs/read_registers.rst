Read registers beside their macros
==================================

The worst setup paths of the routed database of ba98894 end on registers whose output leaves their unit, with the last gate ahead of the register driving a long wire across the hub (run record Routed database of ba98894). On the same placement 431 of the 832 SRAM read-data registers stood up to 1.5 mm from their macro, behind repair buffers on the macro's output pin, although the Specification (section Read path) registers every read port beside its macro. The placer weighs a register's input and output nets alike, so a register between two two-pin nets may stand anywhere on the line between its driver and its load.

Census
------

A script over the global placement of 817aba8 (RTL of 37b155e, the base of ba98894) listed every register with a load in another unit and measured its distance to the cell or macro pin that drives it. Of 2,921 such registers, 2,743 are driven by a gate or a macro pin and not by another register:

=================== ========= ==============================
Unit                Registers Distance to the driver
=================== ========= ==============================
SRAM wrappers       832       156 to 792 um (mean by macro)
``u_crossbar``      784       128 um
``u_cmd_decoder``   468       6 um
``u_sequencer``     427       10 um
lanes               150       78 um
``u_correlator``    52        78 um
``u_rsqrt``         18        476 um
=================== ========= ==============================

Trials
------

Each trial moved the registers after global placement and ran the flow on from there, with 8 threads, in a build folder of its own. The last column of the table is the trial that was kept.

=============================== ============ ============== ============== ============== ============== ==============
Figure                          ba98894      A: registers   C: registers   D: as C, with  E: read        F: as E,
                                             and three      onto their     their tie      registers      hold repair
                                             levels of      driving gate   cells          only           of the tree
                                             gates moved                                                 on a global
                                                                                                         route
=============================== ============ ============== ============== ============== ============== ==============
registers moved                 0            2,743          2,743          2,743          832            832
placement setup (ns)            -0.38        -0.64          -0.38          -0.38          -0.38          -0.38
placement TNS (ns)              -3.8         -15.6          -3.8           -3.8           -4.0           -4.0
read-data registers, worst      +0.011       +1.517         +1.516         +1.516         +1.517         +1.517
cell and macro area (um2)       3,084,907    3,085,939      3,072,264      3,072,124      3,072,420      3,072,420
placed wire, HPWL (m)           6.56                        6.98           6.64           6.55           6.55
hold cells of the tree stage    1,414                       1,138          1,056          1,836          1,085
tree stage setup (ns)           -0.012                      -0.256         -0.354         -0.162         -1.005
global-route demand             1,087,531                   1,210,551      1,141,372      1,075,959      1,074,315
global-route wire (m)           10.24                       11.25          10.70          10.13          10.11
setup before repair (ns)        -0.495                      -5.995         -6.095         -0.698         -1.007
setup after setup repair (ns)   +0.003                      -2.773         -1.363         +0.002         +0.005
global route, end, setup (ns)   +0.044                      -0.282                        -0.003         +0.049
global route, end, hold slow    +0.158                      -0.704                        +0.171         +0.151
global route, end, hold fast    -0.024                      -0.560                        0.000          +0.040
delay cells after global route  1,613                                                     2,254          1,175
=============================== ============ ============== ============== ============== ============== ==============

Trial A moved, ahead of each register, the gates that fed only it (up to three levels) to the median of their inputs. The crossbar's own paths lost 0.26 ns (``halves`` through the bus multiplexers into ``pivot_y_q``), since the placer could not rearrange the rest around them, and the trial went no further than placement.

Trial C left behind the tie cell of each moved register, whose reset input is tied high. The tie nets grew from 0.03 m to 0.49 m of half-perimeter wire, and global route needed over 25 extra iterations against 9 before. Trial D moved each register's own tie with it and kept the wire, but the 784 crossbar registers moved into the hub made it fuller. Global route then detoured wires that the placement estimate reads short, such as the input of the ``o21ai_1`` ahead of ``mem_addr[30]``, 500 um long and routed at 0.46 pF::

     1    0.46    8.81    6.55   15.12 ^ u_crossbar/_38747_/Y (sg13g2_a221oi_1)
     1    0.01    1.01    1.24   16.36 v u_crossbar/_38749_/Y (sg13g2_o21ai_1)
                  1.01    0.00   16.36 v u_crossbar/mem_addr[30]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                 -6.10   slack (VIOLATED)

Such a register keeps its last gate on the far side, so moving the register alone does not take the logic off the long wire. Trial D was stopped at global route, after its setup repair. Trial C ran to the end of the stage, where the repair of its second session left hold at -0.704 ns.

Change
------

Only the registers driven by a macro pin now move, to 14 um outside the macro edge beside their pin, each with the tie cell that serves only it (Floorplan specification, Placement). Every read-data register is then driven straight from its macro, the read registers' worst placed slack rises from +0.011 to +1.517 ns, and electrical repair at placement finds 301 capacitance misses against 672. The rest of the placement is as before, and global route ends where ba98894's did: setup -0.003 ns, hold met at both corners, no overflow and 1% less demand.

Its tree stage added 1,836 hold cells against 1,414. The tree stage balances the clock gates on a global route, but repaired setup and hold on the placement estimate, which reads the gates' long branch wires slower. On this tree the estimate put the lanes' registers 0.4 to 0.5 ns after the crossbar's (0.3 ns on ba98894), and the hold repair padded the paths from the crossbar into the lanes. In trial F the tree stage repairs hold on a global route of the whole block instead, made after its setup repair, and routes the changed nets again incrementally. Its hold cells fall to 1,085 and the global-route stage adds 96, against 1,836 and 3 in trial E, and global route ends at +0.049 ns setup with hold met by 0.151 and 0.040 ns. The tree stage's figures of trial F are read on that global route, which reads setup about 1 ns worse than the placement estimate, and the global-route stage's setup repair closes that as before. Trial F is the flow as committed (Floorplan specification, Clock tree), and its global-route database was routed (below).

The clock tree stage also moves each ungated register more than 0.4 ns from its clock's mean to a matching leaf of the same clock (Floorplan specification, Clock tree). In trials C and D one register was so placed, ``u_crossbar/halves[452]`` at -0.93 ns, and in trial E 12 of 13, all of them 0.40 to 0.56 ns late.

Detailed route of trial F
-------------------------

The global-route database of trial F was routed by ``make route`` on 8 threads in 1 h 13 min. The router reached zero violations in nine passes::

    43,817  13,500  13,067  955  233  9  2  2  0

against ten passes from 46,632 on ba98894. The first antenna round placed 110 diodes and 9 jumpers (92 nets), and the second 16 diodes (6 nets), each routed clean::

    router markers 0, antenna rounds 2

Extracted in the post-route stage's own session before any repair, the routed database reads setup -0.763 ns (TNS -7.1 ns) at the slow corner, against -0.650 ns (TNS -5.9 ns) on ba98894, and hold +0.069 ns (slow) and -0.013 ns (fast). The worst path is of the same class as before, a crossbar ``nand4_1`` driving 0.13 pF across the hub into a lane operand register::

     1    0.15    2.67    2.28    8.02 v u_crossbar/_20268_/Y (sg13g2_nand4_1)
     4    0.07    0.15    0.64    8.66 v u_crossbar/wire17619/X (sg13g2_buf_8)
     1    0.00    0.09    0.10    8.76 ^ u_crossbar/_28772_/Y (sg13g2_nand2_1)
     1    0.13    2.26    1.83   10.59 v u_crossbar/_28774_/Y (sg13g2_nand4_1)
                  2.26    0.03   10.63 v u_crossbar/lane_init[61]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                 -0.76   slack (VIOLATED)

The same extraction, read with ``report_check_types`` in the flow's own session at the slow corner, lists 17 slew, 6 capacitance and 22 fanout misses before repair. No SRAM read-data pin is among them. Two read registers now drive their long wire 0.01 pF over the 0.30 pF limit, and two SRAM address pins' slew is 0.03 and 0.04 ns over. The post-route stage's electrical repair works on these, and sign-off did not read them.

The read registers take away neither this path nor its cause, which is the RTL change that the first section leads to. The post-route stage was started on this database. Its repair session reported::

    eco electrical repair: 34 new, 0 resized, 0 back to the old size, largest displacement 69.72 um, 66 nets on changed cells
    eco setup sizing 2: setup wns -0.363 tns -0.4, 1 failing endpoints
    eco hold repair: 110 new, 0 resized, 0 back to the old size, largest displacement 27.02 um, 220 nets on changed cells
    eco scan_en: 3 delay cells, hold from the front-end clock 0.156 ns
    eco: 147 cells added, 2 removed, 76 resized, 44 moved (0.04% of 111401 instances, largest 16.08 um), 517 nets routed again (147 of them new)

against 22 new cells, -0.050 ns, 45 hold cells and 313 nets on ba98894. That routing session did not converge, for a cause in the post-route stage itself (run record Timing repair stage on the routed database, section Guides of the rerouted nets). With the stage of 15ec841 the same repair routed clean in about 30 minutes and one antenna round.

Final database and sign-off
---------------------------

The final database of trial F (flow of d46b838, post-route stage of 15ec841, RTL of 37b155e) was judged by a complete ``signoff run signoff/jd_top.toml --record -j 7`` at 83791a6, in 70 minutes, most of them in DRC. It passed 27 checks, among them bench, gatesim, coverage, mutants (28 of 30, 17 of 20), equiv, rtl, crossings, power, IR, routing, antenna, DRC (density not checked) and LVS. Slack and electrical stay open. The clocks check passed all 16 of its items, so its pending row, written for the ``scan`` port skew of ba98894, had nothing left to cover, and the run ended in SIGNOFF FAIL for that row alone. The row was removed afterwards::

    fail setup/func/slow_1p08V_125C: -0.64865 ns (at least 0), u_crossbar/head_need[27]$_SDFF_PN0_/Q to u_crossbar/mem_wdata[346]$_DFFE_PP_/D; 34 of 28454 endpoints miss, by 8.594 ns in all
    fail slew/func/slow_1p08V_125C: 33 pins over; worst u_crossbar/_35351_/A2 3.225 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 7 pins over; worst u_crossbar/fanout30191/X 514.5 fF (at most 300)
    fail pending/*: nothing fails under the pending row jd_top:clocks: remove the row

The worst path now runs through the write-data select, where the register ``head_need[27]`` drives 0.12 pF and the ``sg13g2_buf_1`` fanout buffer after it 0.27 pF. The capacitance misses are all on the fanout buffers of the crossbar (``fanout30189`` to ``fanout30197``) and one read-data register of the crossbar's ``halves``. No SRAM pin misses a limit. The project's own checks, run one at a time on the same database, pass: the scan shift through nine chains, the four-state reset and the floorplan check at 52.6%.

====================================== ================= =================
Figure, final database                 ba98894           trial F
====================================== ================= =================
setup WNS, TNS (slow, ``func``)        -0.836, -3.4 ns   -0.649, -8.6 ns
failing endpoints                      17                34
``scan`` port skew                     1.348 ns, misses  passes
slew, capacitance misses (slow)        20, 17            33, 7
cell area                              1,812,780 um2     1,791,103 um2
utilization of the rows                53.2%             52.6%
power on the workload (clock tree)     128.0 (48.0) mW   126.6 (46.8) mW
IR drop, worst rail                    0.43%             0.46% (VSS)
setup WNS against 7.246 ns (flow)      -1.108 ns         -0.921 ns
====================================== ================= =================

Not run
-------

* Sign-off of any kind on the databases of trials C to E.
* The hold-cell count of trial F after its post-route stage, counted as in the first trials.
