Routed database of ba98894
==========================

The RTL of commit 37b155e (reset copies as a third stage) was taken from the placement of ``.ci/run`` on commit 817aba8 through the clock tree and global route of commit ba98894, with its clock gates balanced (run record Clock gates balanced on the tree), and routed with ``make route`` on 8 threads in ``build/flow``. The post-route stage ran with commit 1c597bb's scripts, on 8 threads.

Detailed routing
----------------

The router reached zero violations in ten passes and 50 minutes::

    46,632  15,193  13,522  1,126  147  79  18  15  15  0

The antenna check then found 73 nets. The first round placed 92 diodes and 5 jumpers, and the router's seven passes over them went 2,869 to 0. The second found 2 nets, placed 3 diodes and routed clean in four passes::

    [INFO ANT-0002] Found 73 net violations.
    [INFO GRT-0015] Inserted 92 diodes.
    [INFO GRT-0302] Inserted 5 jumpers for 4 nets.
    router markers 0, antenna rounds 2

The stage took 1 h 15 min from global route to the filled database. Routing of commit 0a65da5's RTL, on the tree from before the gates were balanced, had needed more than fourteen passes over several stopped and resumed runs (run records Crossbar control from registers, Routed database of 0a65da5).

Extraction before repair
------------------------

The routed database, extracted in the post-route stage's own session before any repair, reads setup -0.650 ns (TNS -5.9 ns) at the slow corner and hold +0.052 ns (slow) and -0.004 ns (fast), against +0.044 ns, +0.158 ns and -0.024 ns at the end of global route. The worst path is again a small crossbar gate on a long wire to an SRAM-side address register::

     1    0.00    0.09    0.18    7.94 v u_crossbar/_38976_/Y (sg13g2_nand2_1)
     2    0.21    3.05    2.36   10.30 ^ u_crossbar/_38984_/Y (sg13g2_o21ai_1)
     1    0.00    0.11    0.70   11.00 ^ u_crossbar/_38985_/X (sg13g2_and2_1)
                  0.11    0.00   11.00 ^ u_crossbar/mem_addr[44]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                 -0.65   slack (VIOLATED)

The ``o21ai_1`` stands at (1,379, 1,115) in the north of the hub beside the grant logic, and the ``and2_1`` and the register at (1,381, 696), 420 um to the south, toward ``u_cv4``. The routed net carries 0.21 pF, about twice what 420 um of wire would, so the router went round the crowded crossbar. Global route saw no slew or capacitance miss on it.

Post-route stage
----------------

The stage repaired on the extraction::

    removing 4 buffers of rebuffer chains
    eco electrical repair: 22 new, 2 resized, 0 back to the old size, largest displacement 55.92 um, 50 nets on changed cells
    eco setup sizing 1: setup wns -0.328 tns -0.5, 4 failing endpoints
    eco setup sizing 2: setup wns -0.050 tns -0.0, 1 failing endpoints
    eco hold repair: 45 new, 0 resized, 0 back to the old size, largest displacement 74.23 um, 87 nets on changed cells
    eco scan_en: 3 delay cells, hold from the front-end clock 0.261 ns
    eco: 70 cells added, 4 removed, 47 resized, 26 moved (0.02% of 112862 instances, largest 18.54 um), 313 nets routed again (70 of them new)

Its router started at 7,174 and 2,596 violations over its first two passes.
Its router took 14 passes to zero, and two antenna rounds (12 nets and 24 diodes, then 2 nets and 8 diodes) followed::

    7,174  2,596  2,342  1,386  804  591  405  268  194  47  15  14  14  0

The stage took 1 h 19 min. Extracted again in the stage's report sessions, the repaired database reads:

========================== ==================== ============ ============
Constraints                Setup, slow (ns)     Hold, slow   Hold, fast
========================== ==================== ============ ============
flow (133 MHz)             -0.836 (TNS -3.4)    +0.130       +0.021
``func``                   -0.836 (TNS -3.4)    +0.130       +0.021
``scan``                   +7.155               +0.130       +0.021
flow at 7.246 ns           -1.108 (TNS -19.4)   +0.130       +0.021
========================== ==================== ============ ============

Hold now passes in both modes on the flow's extraction, ``scan_en`` included, and setup became worse than before the repair. The worst path after it is of the same kind, a ``nand4_1`` in the crossbar driving 0.17 pF (2.94 ns of slew) into the lane operand register ``lane_init[63]``::

     1    0.00    0.17    0.25    8.38 ^ u_crossbar/_29086_/Y (sg13g2_a22oi_1)
     1    0.17    2.94    2.34   10.72 v u_crossbar/_29118_/Y (sg13g2_nand4_1)
                  2.95    0.11   10.83 v u_crossbar/lane_init[63]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                 -0.84   slack (VIOLATED)

Sign-off, in part
-----------------

``make final gds`` wrote the final database and GDS (picture in ``runs/layout.png``). ``signoff run signoff/jd_top.toml`` was then run with ``--only`` for four checks, and later two more, each with its own output folder, on that database::

    OPEN  slack        29 of 30 items passed, 236 s
            fail setup/func/slow_1p08V_125C: -0.83558 ns (at least 0), u_crossbar/bus_hot[55]$_DFF_P_/Q to u_crossbar/lane_init[63]$_DFF_P_/D; 17 of 28454 endpoints miss, by 3.415 ns in all
    OPEN  clocks       15 of 16 items passed, 585 s
            fail port_skew/scan/slow_1p08V_125C/core_clk: 1.348 ns (at most 1.2), u_crossbar/halves[331]$_DFF_P_/CLK at 2.05, mean 3.398; 1 of 13194 port registers over
    OPEN  electrical   11 of 19 items passed, 596 s
            fail slew/func/slow_1p08V_125C: 20 pins over; worst u_crossbar/_35314_/A2 3.111 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 17 pins over; worst u_crossbar/fanout31565/X 493.7 fF (at most 300), u_cv4/u_mem/A_DOUT[12] 73.88 fF (at most 64)
    FAIL  crossings    12 of 13 items passed, 102 s
            fail pending/*: nothing fails under the pending row jd_top:crossings: remove the row

Two more checks were run afterwards in the same way::

    PASS  rtl          7 of 7 items passed, 577 s
            note: not a full proof: 4 of 45452 compare points rest on 20000 random cycles (u_crossbar.skid[121], u_crossbar.skid[33], u_crossbar.skid[77] and 1 more)
    PASS  equiv        6 of 6 items passed, 32 s

The final database holds 2,044 hold cells, 1,414 from the tree stage, 585 from global route and 45 from the post-route stage, against the 2,000 planned. Every hold item passes, in ``func`` and in ``scan``, so the delay cells after ``scan_en`` hold in a signed check for the first time. The clock-pin slew at typical and the ``func`` port register skew pass. The one register over the ``scan`` skew limit, ``u_crossbar/halves[331]``, hangs on a leaf of the tree that the tree builder made for the clock gates, which the gate balancing leaves in place. Crossings passes on the layout, and its pending row was removed. The capacitance miss of ``u_cv4``'s read data pin is 9.9 fF over the macro's limit.

Cause and next step
-------------------

Both worst paths, before and after the repair, end on a crossbar register whose load lies across the hub (a lane's operand port, an SRAM's address pin). The placer pulls such a register toward its load, and the last gate of its input logic stays beside the logic, so the long wire carries logic instead of starting at a register. Global route then reads such nets short, since the router's detours around the crowded crossbar are not in the guides. The next change is in the RTL: those buses get a register at their source and one at their destination, with the wire in a cycle of its own.

Complete sign-off
-----------------

``signoff run signoff/jd_top.toml --record -j 7`` was then run once on the same final database at commit c9f1fa1, in 54 minutes::

    SIGNOFF OPEN jd_top (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, record

The three open checks fail exactly as their pending rows say, with the figures of the separate runs above. Every other check passes:

=========================== ==========================================================================
Check                       Result on the final database of ba98894
=========================== ==========================================================================
bench, gatesim              13 of 13 and 18 of 18 items, every run on the RTL and on both netlists
coverage                    99.37% of lines, 98.48% of branches
mutants                     27 of 30 (one proved equivalent) and 17 of 20 (one set aside)
rtl, equiv                  7 of 7 (4 of 45,452 points on random cycles), 6 of 6
crossings                   12 of 12
power                       128.0 mW on the workload at typical, of it 48.0 mW in the clock tree
IR drop                     0.43% on VDD, 0.40% on VSS
routing, antennas           0 opens, shorts or rule violations in 112,315 nets, 0 antenna nets
DRC                         0 markers over 862 rules (density not checked)
LVS                         274,372 instances and 113,176 nets compared, clean
faults, goals               pass
=========================== ==========================================================================

The run wrote its figures to ``runs/signoff.csv`` (setup -0.836 ns, hold +0.021 ns, 1,812,780 um2 of cells, 7.99 m of wire). The project's own checks ran on the same database afterwards, one at a time: the scan shift passes through all nine chains, the four-state reset check passes, and the floorplan check passes at 53.2% (1,812,780 um2 of cells in 3,404,308 um2 of rows).

Not run
-------

* The flow's correlation tables (``make correlate``) were not made for this database.
