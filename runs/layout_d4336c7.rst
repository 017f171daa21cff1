Layout of the RTL of d4336c7 (trial J)
======================================

The fix of d4336c7 changes the sequencer's pairing, so the 133 MHz stepping was laid out again from synthesis with ``make final gds`` on 8 threads, with the flow of trial I. Synthesis, scan insertion, floorplan and power grid took 6 minutes, and timing-driven global placement 14.

Placement and global route
--------------------------

Global placement left 55 failing endpoints at -0.640 ns before repair, against 26 at -1.659 ns on trial I, and the repair after placement ended at +0.01 ns. The clock tree stage and global route then read, at the slow corner in ``func`` on the flow's constraints::

    cts_tree slow: setup wns -0.405 tns -4.047, hold wns -0.597 tns -12.708
    cts slow: setup wns 0.072 tns 0.000, hold wns -0.180 tns -0.180
    grt_before_repair slow: setup wns -0.317 tns -1.527, hold wns -0.064 tns -0.064
    grt slow: setup wns 0.108 tns 0.000, hold wns -0.063 tns -0.063
    grt fast: setup wns 2.130 tns 0.000, hold wns -0.151 tns -0.151

=========================== ======= ========= ========= =========
Point                       Trial   WNS (ns)  TNS (ns)  Hold (ns)
=========================== ======= ========= ========= =========
placement, after repair     J       +0.01     0
placement, after repair     I       +0.04     0
clock tree stage            J       +0.072    0         -0.221
clock tree stage            I       -0.326    -1.527    -0.062
global route, after repair  J       +0.108    0         -0.151
global route, after repair  I       +0.121    0         -0.032
=========================== ======= ========= ========= =========

Hold is the worst of both corners.

Global route ended with no overflow (Metal2 51.3%, Metal3 58.1%). The worst hold at the fast corner after global route is a scan path, from ``u_chip_buffer/u_cb0/b_rdata[18]`` to the scan input of ``u_correlator/cb_rd_addr[9]``, which the post-route stage repairs with the other hold misses.

Detailed route
--------------

The router's passes left 41,495, 10,427, 9,791, 192 and 0 violations. The first antenna round placed diodes on 62 nets (passes to 1,501, 113, 61 and 0) and the second on 2, and the route ended with no marker after 126 minutes on 8 threads (``router markers 0, antenna rounds 2``). The post-route stage's extraction then read::

    eco_before slow: setup wns -0.016 tns -0.016, hold wns -0.112 tns -0.112
    eco_before fast: setup wns 2.126 tns 0.000, hold wns -0.188 tns -0.188
    eco electrical sizing pass 1: 10 drivers sized up; 0 slew, 9 capacitance misses

Trial I's routed database had read -0.004 ns of setup, -0.036 ns of hold and 16 capacitance misses at the same point.

The post-route stage (eco_place.tcl of ae4b2bf, which finds cells by their escaped names) sized 10 drivers, repaired setup to +0.016 ns on the resizer's figures and hold with 54 buffers, and put 4 delay cells on ``scan_en``::

    eco scan_en: 4 delay cells, hold from the front-end clock 0.115 ns
    eco: 68 cells added, 0 removed, 10 resized, 3 moved (0.00% of 111557 instances, largest 6.24 um), 153 nets routed again (68 of them new)

Its routing reached 0 violations after three passes and had begun an antenna round on 4 nets when the run was stopped with the work session. ``make final gds`` in the next session went on from the router's newest saved pass (``routing from eco_passes/drt_iter2``) and ended with no marker and no further antenna round after 23 minutes (``router markers 0, antenna rounds 0``). Extracted after the stage::

    eco_after_jd_top_func slow: setup wns -0.045 tns -0.045, hold wns 0.140 tns 0.000
    eco_after_jd_top_func fast: setup wns 2.126 tns 0.000, hold wns 0.039 tns 0.000
    electrical misses: 0 slew, 0 capacitance, 9 fanout
    eco_after_jd_top_scan fast: setup wns 13.191 tns 0.000, hold wns 0.039 tns 0.000
    eco_after_jd_top_eco_flow slow: setup wns -0.894 tns -10.149, hold wns 0.140 tns 0.000

The fanout count includes the antenna diodes, which the sign-off tool does not count as loads. The 9 capacitance misses were on drivers that the stage could size, and the flow's timer reads none after it. The one failing endpoint at 133 MHz is ``u_crossbar/mem_req[2]``, reached from the skid register ``u_crossbar/skid[243]`` through 14 cells, among them an ``sg13g2_buf_2`` fanout buffer with 11 loads on 0.26 pF (0.73 ns) and an ``sg13g2_a221oi_1`` behind it (1.06 ns). The same database read against 7.246 ns gives the start of the ECO rounds::

    final_func_7246 slow: setup wns -0.317 tns -1.816, hold wns 0.140 tns 0.000

=========================== ======= ========= ========= ========= ============
Point                       Trial   WNS (ns)  TNS (ns)  Hold (ns) Cap. misses
=========================== ======= ========= ========= ========= ============
routed, before the stage    J       -0.016    -0.016    -0.188    9
routed, before the stage    I       -0.004    -0.004    -0.036    16
final database              J       -0.045    -0.045    +0.039    0
final database              I       -0.013    -0.013    +0.046    1
=========================== ======= ========= ========= ========= ============

Trial J's figures are the flow's own final report at the slow corner (setup) and the fast corner (hold) in ``func``, trial I's final row is the sign-off tool's.

Sign-off
--------

A complete ``signoff run signoff/jd_top.toml -j 6 --record`` from a clone of 3d8e184 on trial J's final database (about 2 hours 20 minutes, with the ECO rounds running beside it) ended in SIGNOFF OPEN::

    OPEN  slack        29 of 30 items passed
            fail setup/func/slow_1p08V_125C: -0.044821 ns (at least 0), u_crossbar/skid[243]$_DFFE_PP_/Q to u_crossbar/mem_req[2]$_SDFF_PN0_/D; 1 of 28468 endpoints miss
    OPEN  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_fr0/rdata[28]$_DFF_P_/Q 300.4 fF (at most 300)
    SIGNOFF OPEN jd_top (not signed off): 27 passed; open: size, slack, electrical; not applicable: frozen, rebuilt, levels, record

Among the 27 checks that passed are the testbench on the RTL, gate-level simulation of both netlists (24 of 24), coverage (99.4% of lines, 98.7% of branches), mutants (27 of 30, and 17 of 20 of the control logic), equivalence, the RTL proof, crossings, clocks, power, IR drop, routing, antennas, DRC and LVS. The run renewed ``runs/signoff.csv``.

=============================== ============================== ==============================
Figure                          trial J                        trial I
=============================== ============================== ==============================
setup, slow, ``func``           -0.045 ns at 1 endpoint        -0.013 ns at 1 endpoint
hold, fast, both modes          +0.030 ns                      +0.046 ns
capacitance misses              1 (300.4 fF)                   1 (308.7 fF)
power, workload                 131.0 mW (51.6 mW clock)       124.9 mW (45.3 mW clock)
IR drop, VDD and VSS            0.44% and 0.41%                0.45% and 0.41%
clock-pin slew, typical         68.0 ps                        63.7 ps
port skew, ``func`` and scan    0.214 ns and 0.686 ns          0.243 ns and 0.545 ns
cell area                       1,791,597 um2                  about 1,778,900 um2
=============================== ============================== ==============================

The one capacitance miss is a register that reads 0.4 fF over the limit, which the flow's report after the post-route stage did not count. The project's own checks pass on the same database, run one at a time from the clone: the scan shift through all nine chains, the four-state simulation after reset, and the floorplan check (52.6%, 1,791,597 um2 of cells in 3,404,308 um2 of rows).

Not checked
-----------

The hand-off views of trial J were built by ``make handoff`` with those of the 138 MHz stepping, and were not read back or compared.
