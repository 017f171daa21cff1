Routed database of b41e5dd
==========================

Commit b41e5dd was taken from placement to GDS on the frozen outline with ``make final gds`` on 8 threads, with the netlist of 273c86c (run record Repair chains, reset bound and the order of repair at global route). Its RTL is the one before the registered unit boundaries. ``signoff run signoff/jd_top.toml --record -j 8`` then judged the final database, and the project's own checks ran on it one at a time. The post-route repair stage was run on its routed database afterwards, in a folder of its own.

Back end
--------

Global route ended at -1.317 ns (TNS -10.9 ns) after its antenna repair had added 441 diodes, from -0.126 ns after its second setup repair. Detailed routing reached no marker in 7 passes, and two antenna rounds left none::

    [INFO DRT-0199]   Number of violations = 18300.
    ...
        Completing 100% with 0 violations.
    router markers 0, antenna rounds 2

From the start of global route to the GDS the stages took about 1 h 35 min.

Sign-off
--------

================================= ============================== ==============================
Check                             00ed8dd                        b41e5dd
================================= ============================== ==============================
setup, slow corner                -4.937 ns, TNS -1,064 ns       -1.515 ns, TNS -18.8 ns
setup against 7.246 ns            -5.209 ns                      -1.787 ns, TNS -35.3 ns
hold, fast corner                 -0.079 ns                      +0.005 ns
hold, slow corner                 -0.067 ns                      +0.107 ns
slew, capacitance, fanout (slow)  553, 327, not recorded         82, 14, 0
RTL proof                         349 registers differ           passes
================================= ============================== ==============================

The verdict was SIGNOFF FAIL, with 25 checks passing, among them bench, gate-level simulation, coverage, mutants (26 of 30 and 17 of 20), equivalence, placement, routing, antennas, power (138.8 mW on the workload), IR drop (0.51%, 6.2 mV), DRC (no marker, density not checked) and LVS. ``rtl`` failed only on its pending row, since every item passed (4 of 39,734 compare points rest on random cycles), and the row is gone. ``crossings`` failed on 973 crossings of the ``scan`` mode that no entry listed, the reset ports through the test bypass, the synchronizers and the slot record, because every entry named ``func`` alone. Entries of their own for ``scan`` now stand in the configuration, and ``signoff run --only crossings`` with them passes on this layout. ``slack``, ``electrical`` and ``clocks`` stay open with the figures above and a clock-pin slew of 390.65 ps at the typical corner at 17 of 11,490 pins (worst ``u_crossbar/halves[142]``, against 150 ps). The SRAM clock pins, each behind its own tree buffer now, read at most 43 ps. The floorplan check gives 53.0% utilization of the rows (1,803,862 um2 of 3,404,308 um2), within 3 points of 52%. ``runs/signoff.csv`` holds this run's recorded figures.

The worst setup paths all end at the lanes' operand registers, behind fanout trees of ``sg13g2_buf_1`` that the crossbar's operand selection drives across the hub::

     6    0.39    2.03    1.48    5.37 v u_crossbar/fanout24052/X (sg13g2_buf_1)
     8    0.26    1.33    1.38    6.75 v u_crossbar/fanout24051/X (sg13g2_buf_1)
     8    0.12    0.61    0.91    7.67 v u_crossbar/fanout24050/X (sg13g2_buf_1)
    gen_lane[0].u_lane/in_init[22]$_DFF_P_/D    9.91   11.43   -1.51 (VIOLATED)

Those trees were sized for the wires at global route before the antenna repair, whose diodes and jumpers lengthened them. The worst slew misses are the clock-gate and test inputs of the SRAM wrappers (``u_tp/_13_/A``, 4.1 ns against 2.507 ns) and the antenna diodes on the same nets.

The scan shift simulation through all nine chains, the four-state reset simulation and the floorplan check of the final database passed::

    PASS scan shift through 9 chains
    PASS no unknown control output after reset
    floorplan check passed

Post-route repair
-----------------

``eco_repair.tcl`` with its default settings (two sizing rounds over the 100 worst endpoints) ran on a copy of this routed database on 7 threads. Before routing, with ``ECO_REPAIR_ONLY``, it read -0.516 ns on the resizer's parasitics. With routing, the stage took 28 minutes::

    eco: 103 cells added, 26 resized, 12 moved (0.01% of 117705 instances, largest 10.98 um), 283 nets routed again (103 of them new)
    router markers 0, antenna rounds 1
    eco_after slow: setup wns -0.590 tns -37.609, hold wns 0.162 tns 0.000
    eco_after fast: setup wns 2.368 tns 0.000, hold wns 0.050 tns 0.000

Of the added cells 83 are hold cells and 20 electrical repair buffers. ``signoff run --only slack,electrical,clocks,parasitics`` on the final database made from it (a scratch configuration naming that database) gave setup -0.590 ns at the slow corner with 157 of 24,728 endpoints missing by 37.6 ns in all, every hold item passing, and 58 slew and 12 capacitance misses at the slow corner. Clock-pin slew at the typical corner was 390.65 ps at 17 of 11,490 pins (worst ``u_crossbar/halves[142]``), against 150 ps. The worst path now lies inside the crossbar (``head_need[19]`` to ``mem_req[8]``). The TNS grew from -18.8 to -37.6 ns while the worst slack improved by 0.9 ns; the cause was not traced. The other checks of ``signoff run`` were not run on that database.

Not run
-------

The full sign-off, GDS and hand-off views of the repaired database, the 138 MHz configuration, and any layout of the RTL with registered unit boundaries.
