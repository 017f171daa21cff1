Clock tree and global route on the congestion floorplan
=======================================================

The RTL of commit 2f212b7 was placed on the congestion floorplan (2,880 x 1,800 um) and taken through the clock tree and global route on 8 threads, in a clean clone of the repository with ``make place cts route``. Placement took 12 minutes and the clock-tree stage 10.

The trees of ``core_clk`` and ``fe_clk`` were built within the fanout limit of 8, and the 19 SRAM clock pins were hung on the register tree. Before repair, setup read -6.291 ns at the slow corner and hold -0.816 ns. The worst setup paths started at ``test_mode``, which the flow SDC then left free. Its port budget counted from the mean core clock arrival (3.44 ns of insertion delay) and had to reach the enables of clock gates clocked 1.49 ns after the root. ::

    Startpoint: test_mode (input port clocked by core_clk)
    Endpoint: gen_lane[2].u_lane/u_clock_gate/u_cell
              (rising clock gating-check end-point clocked by core_clk)
                              3.44    3.44   clock network delay (propagated)
                              3.76    7.20 v input external delay
                                     14.25   data arrival time
                                     -6.17   slack (VIOLATED)

``test_mode`` is 0 in ``func`` and reaches only reset bypasses, SRAM disables and clock-gate enables, so the flow SDC now holds it at 0, as the ``func`` mode does (commit 1d21b41). After repair the tree stage read:

====== ========== =========== ========= ==========
Corner Setup WNS  Setup TNS   Hold WNS  Hold TNS
====== ========== =========== ========= ==========
slow   -4.660     -15,100.7   +0.099    0
fast   -0.625     -58.2       +0.020    0
====== ========== =========== ========= ==========

Hold repair added 943 cells, 86 of them on SRAM inputs, against the 2,000 planned. The SRAM read wires, from each wrapper's read register to the crossbar's capture register, had the least slack at ``u_tp`` (0.265 ns), then ``u_cv0`` to ``u_cv4`` (1.469 to 2.619 ns). The chip buffer, factor and vector memories had 3.4 to 5.7 ns.

Global route then finished with no overflow, 9.50 m of wire and 42% of the derated resources in use. ::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          305643        166050           54.33%             0 /  0 /  0
    Metal3          493827        300552           60.86%             0 /  0 /  0
    Metal4          762530        242548           31.81%             0 /  0 /  0
    Metal5          834571        297665           35.67%             0 /  0 /  0
    Total          2396571       1006815           42.01%             0 /  0 /  0

Timing repair at global route was still running when this record was written, at -3.723 ns, and detailed routing had not started. The detailed router warned that 314 SRAM pins lie off its routing grid (DRT-0418), which the first detailed route must show to be harmless or not. The setup figures above come from RTL that later rounds changed in the crossbar, sequencer, Kalman unit and reciprocal square root.
