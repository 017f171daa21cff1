Placement, clock tree and global route on the frozen outline
============================================================

The outline was moved to the frozen 2,976 x 1,860 um, and the netlist of the RTL of 1d21b41 (synthesized again, since the flow constraints changed) was placed and taken through the clock tree and global route in a build folder of its own, on 8 threads. The wire figures of the run record Wire estimates against the extracted layout were in use from placement on. The synthesis fixes of the run record RTL proof against the synthesized netlist were made later and are not in this netlist. The figures below are at the slow corner unless another corner is named.

Grid under the control pins
---------------------------

With the settings of 00ed8dd, global route of this outline overflowed by one track in two gcells below ``u_tp``, at x 475 to 490 um and y 1,699 to 1,714 um. The congestion report names ``core_clk`` and ``u_tp``'s wrapper nets there:

::

    violation type: Vertical congestion
            srcs: net:core_clk net:u_tp/net18400 net:u_tp/_00_ ...
            comment: capacity:13 usage:14 overflow:1
            bbox = (482.4000, 1699.2000) - (489.6000, 1706.4000) on Layer -

The pins of ``u_tp`` between x 473.6 and 505.8 um are its address, enable and clock pins, 21 of them within 20 um, and the TopMetal1 strap at x 484.7 um drops its stacked vias to the rails in the first rows of the channel right there. The grid script now removes the stacks within 5 um of each macro's control-pin span, from the halo to 15 um beyond it (Floorplan specification, section Power grid). The first version removed 230 vias but left the stacks' metal pads behind, and the floorplan check failed its supply check on them (PSM-0069, unconnected Metal5 shapes on VSS at x 484 um). Its second version removes the pads with the vias, and the check passes. Global route of this run, below, has no overflow.

Placement
---------

=================================================== ========= ========== ========== ============
Run                                                 WNS (ns)  TNS (ns)   Hold (ns)  Utilization
=================================================== ========= ========== ========== ============
00ed8dd, 2,880 x 1,800 um, platform wire figures    -0.991    -331.0     -0.391     52.1%
frozen outline, platform wire figures, 1,000 um      -1.199    -461.1     -0.443
frozen outline, fitted wire figures, 1,350 um        -1.621    -1,808.6   -0.508     47.6%
=================================================== ========= ========== ========== ============

The third row is the flow as committed in 2bbf9dd. Its cells take 1,620,702 um2 of the 3,406,491 um2 of rows. Electrical repair buffered 266 nets over the 1,350 um bound (580 over 1,000 um in the second row, where the resizer warned that a bound under 1,471 um adds delay, RSZ-0065). The fitted figures read every path slower, so the third row is closer to what routing gives and is not a loss by itself. Its worst paths lie inside the sequencer (``draft_phase`` to ``seq_op_chip_word``, -1.62 ns) and inside the lanes (``round_value`` to ``scale_re``), which need RTL changes to reach the 0.38 ns that the plan sets for placement.

A first run of this placement read -8.85 ns before repair and stopped at -31.4 ns in setup repair on scan enable pins. The scan mode's new input delay for ``scan_en`` against ``fe_clk`` (48.8 ns, half the ``func`` period of ``fe_clk``) had been put in the common constraints, so the flow read it against its own 20 ns bound. That delay now stands only in the scan mode's file. The landing check then failed its exceptions item, because the two case-analysis lines of the test controls shared one comment, and each now has its own. Its next run failed the floorplan check's supply check on the new synthesized netlist: a repair buffer (``u_crossbar/wire17734``) stood in the top row below the keep-out, whose VSS rail at y 1,394.6 to 1,395.04 um would enter the keep-out by 0.04 um, and the grid had left the rail out east of x 2,380.6 um. The floorplan now cuts that row at the keep-out's west edge too (commit 9e9879b), which takes 2,184 um2 off the rows. This run's databases predate that cut, and no cell of theirs stood in that row.

Clock tree
----------

Each of the 19 SRAM clock pins now has a ``sg13g2_buf_8`` of its own beside the macro, driven from the node that drives the leaf buffer of the registers that capture the macro's read data (``flow/scripts/cts_tree.tcl``). Hung straight on a register leaf, as in 00ed8dd, the macro pin's wire slowed every edge on that leaf, to 860.6 ps of clock-pin slew at typical.

========================= ========== ========== ========== ==========
After the tree            Setup WNS  Setup TNS  Hold slow  Hold fast
========================= ========== ========== ========== ==========
before repair             -1.880     -2,476.2   -1.038     -0.889
after repair              -0.904     -25.1      +0.103     +0.050
========================= ========== ========== ========== ==========

Hold repair added 1,336 cells, 179 of them on SRAM inputs, against 2,000 planned (1,002 and 52 in 00ed8dd). The worst hold before repair was on ``A_DIN`` of the chip-buffer macros, whose four write clocks now hang on one node of the ``fe_clk`` tree through their own buffers. The SRAM read wires, from the wrapper's read register to the crossbar's capture register, had these slacks after repair, on placement parasitics with the fitted figures: ``u_tp`` -0.404 ns, the covariance memories 0.865 to 1.708 ns, ``u_vc1`` 0.486 ns and ``u_vc0`` 2.995 ns, the factor memories 4.432 to 4.676 ns and the chip buffer 4.817 to 5.883 ns. ``u_tp`` is the farthest macro from the crossbar and needs a cycle of its own on that wire.

The tree builder reported 22 clock roots, 2,849 buffers and 11,601 sinks. The stage's own report (``cts_clocks.txt``) gives ``core_clk`` 11,438 sinks at 12 to 26 levels with 2,850 buffers and 19 gates and inverters, the tree builder's delay buffers included, and ``fe_clk`` 163 sinks at 8 levels with 73 buffers. At the slow corner on placement parasitics the latency of ``core_clk`` runs from 2.79 ns (``u_tp``'s clock pin) to 4.76 ns (a read register of ``u_fr2``), and ``report_clock_skew`` gives 2.55 ns for ``core_clk`` and 3.20 ns for ``fe_clk`` with the setup uncertainty included. Without it, ``fe_clk`` has 0.28 ns between two write-data registers, and the ``core_clk`` figure (2.32 ns) lies between a lane register and the input of its own clock gate, which the tree clocks early on purpose, so it is not the spread between a launching and a capturing register. Clock-pin slew at typical is read by ``signoff`` on a routed layout, which this run has not reached. The share of each unit's registers behind a clock gate is:

======================================== ========== ============
Unit                                     Registers  Behind gate
======================================== ========== ============
``gen_lane[0..2].u_lane``, each          942        100%
``u_rsqrt``                              263        100%
SRAM wrappers, each                      66         97%
``u_chip_buffer``                        433        30%
``u_crossbar``                           3,142      0%
``u_sequencer`` (with ``u_kalman``)      2,746      0%
``u_cmd_decoder``                        961        0%
``u_formatter``                          305        0%
``u_correlator``                         176        0%
======================================== ========== ============

About 7,300 of the 11,600 registers, those of the crossbar, the sequencer, the decoder, the formatter and the correlator, are clocked in every cycle, which is where the clock network's 65.2 mW of the 136.7 mW on the workload (00ed8dd) goes first.

Global route
------------

Global route (``flow/scripts/route_global.tcl`` of commit 9aa9b71, which now repairs setup as well) finished with no overflow at 36.4% of the resources, 9.66 m of guides and 116,981 nets, and the whole stage took 16 minutes. ::

    Metal2          348753        182274           52.26%             0 /  0 /  0
    Metal3          592455        329388           55.60%             0 /  0 /  0
    Metal4          890729        241098           27.07%             0 /  0 /  0
    Metal5          990196        273421           27.61%             0 /  0 /  0
    Total          2822133       1026181           36.36%             0 /  0 /  0

========================= ========== ========== ========== ==========
At global route           Setup WNS  Setup TNS  Hold slow  Hold fast
========================= ========== ========== ========== ==========
before repair             -4.822     -78.5      -0.198     -0.121
after setup repair        -0.538     -3.0       -0.198     -0.121
end of stage              -0.767     -7.0       +0.171     +0.006
========================= ========== ========== ========== ==========

Electrical repair buffered 180 nets (75 slew, 81 capacitance and 65 wire-length misses), and setup repair took 73 failing endpoints to 11 in under 5 minutes, with 66 buffers and 76 larger cells. The earlier hour-long repair at this stage (00ed8dd) had started from 2,206 failing endpoints at the extracted level. Hold repair added about 340 cells, and antenna repair 146 jumpers and 377 diodes, after which setup read -0.767 ns. The remaining paths are the reset ports into their synchronizers (-0.46 ns, against a 7.518 ns bound that counts the ports' 3.76 ns input delay), the read wire of ``u_tp`` into the crossbar's ``shared_q`` (-0.54 ns) and the formatter's output registers (-0.39 ns). With the wire figures of this run, global route of 00ed8dd read the same -4.937 ns as its extraction (run record Wire estimates against the extracted layout), so these figures are expected near the extracted ones, which this run has not measured. The cells fill 53.2% of the rows (1,810,829 um2), and the floorplan check passes on this database.

Not run
-------

Detailed routing, extraction and sign-off were not run on this outline, so no figure above is at the sign-off level. The first clock-tree run ended without a database because the tree report at its end failed on a unit name with brackets (``gen_lane\[0\].u_lane``), after repair had finished with the figures above. The report was fixed and checked on the clock-tree database of 00ed8dd, and the stage was run again (commit a255b70, 22 minutes), with the same figures to the last digit.
