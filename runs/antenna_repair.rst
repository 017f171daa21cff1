Repair after the antenna diodes, clock branch nets and the test_mode tree
=========================================================================

Three faults of the routed database of b41e5dd were traced on its own stage databases, each on a copy in a scratch folder, and fixed in the flow before the next full run. Figures are at the slow corner unless another corner is named.

Repair after the antenna repair
-------------------------------

At b41e5dd the global-route stage read -0.126 ns after its second setup repair and -1.317 ns (TNS -10.9 ns) at its end, after ``repair_antennas`` had inserted 431 diodes and 139 jumpers. Every repair placed after ``repair_antennas`` in the same OpenROAD session stops. A test on the clock-tree database of b41e5dd (4 threads) ran global route, the antenna repair (378 violations, 457 diodes in two rounds), ``estimate_parasitics -global_routing`` and then three repairs, each after another incremental route::

    TEST: repair_design after antennas
    [ERROR EST-0104] inconsistent parasitics state
    TEST FAIL A: EST-0104
    TEST FAIL B: EST-0104
    TEST FAIL C: EST-0104

A new session on the saved global-route database of b41e5dd reads its stored routes and the same slack, and repairs without the error. Its repair of 28 failing endpoints added 21 buffers, resized 7 cells and swapped 13 pin pairs in about three minutes. A last antenna repair then found 4 violations and inserted 2 diodes:

=============================================== ========== ========== ==========
Step, new session on grt.odb of b41e5dd         WNS (ns)   TNS (ns)   Hold fast
=============================================== ========== ========== ==========
loaded, stored routes                           -1.317     -10.946    -0.027
``repair_design`` and ``repair_timing -setup``  +0.001     0.000      -0.027
after 2 more diodes                             +0.001     0.000      -0.027
=============================================== ========== ========== ==========

The global-route stage is now two sessions. ``route_global.tcl`` routes, repairs setup and hold, inserts the diodes and saves ``grt_antennas.odb``. ``route_repair.tcl`` opens it, repairs slew, capacitance and setup (to a margin of 0.1 ns, toward the 138 MHz period), then hold, and ends with a short antenna repair for the rerouted nets.

Registers on clock branch nets
------------------------------

Sign-off read 390.65 ps of clock-pin slew at typical on 17 register clock pins of b41e5dd (limit 150 ps), worst ``u_crossbar/halves[142]``. Its clock net is a branch of the register tree, driven by ``clkbuf_8_23_0_core_clk_regs`` and carrying three leaf buffers up to 1.1 mm away::

    sink u_crossbar/halves\[142\]$_DFF_P_ sg13g2_sdfrbpq_1 CLK  471840 1451520
    sink clkbuf_leaf_212_core_clk_regs sg13g2_buf_16 A  408000 1670760
    sink clkbuf_leaf_206_core_clk_regs sg13g2_buf_16 A  417120 1425060
    sink clkbuf_leaf_145_core_clk_regs sg13g2_buf_16 A  418080 771120
         4    0.53    0.16    0.15    3.34 ^ clkbuf_8_23_0_core_clk_regs/X (sg13g2_buf_16)
                      0.47    0.23    3.57 ^ u_crossbar/halves[142]$_DFF_P_/CLK

The tree builder had left 90 registers on such branch nets. The clock-tree stage now moves each to the nearest leaf below the same root, without crossing a clock gate, whose net has fewer than 8 sinks. On the clock-tree database of b41e5dd the procedure moved all 90 and left no clock net above 8 sinks.

The test_mode tree
------------------

Sign-off's worst slew at b41e5dd was 4.1 ns at ``u_tp/_13_/A`` (limit 2.507 ns), an SRAM wrapper's gate driven by ``test_mode``. The flow constraints hold ``test_mode`` at 0 by case analysis, and the resizer repairs no constant net. Commit 1427433 left ``test_mode`` free in the flow constraints instead, bounded by 20 ns like ``scan_en``. That opened the scan-mode reset bypass paths to the core period, and the clock-tree stage read -6.115 ns (TNS -397 ns) on the lane clock gates' enables and the chip buffer's reset paths, so the run was stopped there and the change reverted. Placement and global route now lift the case on ``test_mode`` for ``buffer_ports`` and ``repair_design`` only, and set it again before any timing repair.
