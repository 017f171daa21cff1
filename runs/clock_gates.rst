Clock gates balanced on the tree
================================

The clock tree of the RTL of commit 37b155e (build of commit 12c4191's placement) spread the core registers over 3 ns at the slow corner. Its stage reported::

    Clock core_clk
       2.21         network latency u_crossbar/halves[331]$_DFF_P_/CLK
               5.24 network latency gen_lane[1].u_lane/pre_valid$_SDFF_PN0_/CLK
       3.03 skew

The repair after that tree added 2,587 hold cells and left hold at -0.733 ns (slow) and -0.438 ns (fast), and setup at -0.782 ns. The last complete sign-off (commit 0a65da5, run record Routed database of 0a65da5) failed the port register skew for the same reason: ``gen_lane[1].u_lane/total_tag[7]``, a chain end, was clocked 1.27 ns after the mean in ``func`` and 1,387 registers lay more than 1.2 ns from it in ``scan``.

Cause
-----

The arrival of every clock pin was read from that tree's database on placement parasitics. The ungated registers of the crossbar, sequencer and decoder arrived at 3.7 to 3.9 ns. The tree builder puts the 19 clock gates on a tree of their own and the registers on another, and then hangs each gate where its balancing puts it::

    gate                 gate clock pin   its registers
    lane 0               2.04 ns          3.60 ns
    lane 1               3.80 ns          5.15 ns
    lane 2               1.72 ns          3.40 ns
    u_fr0 read gate      3.78 ns          4.64 ns
    u_fr1 read gate      4.06 ns          4.80 ns
    u_cv0 read gate      3.83 ns          4.67 ns

Lane 1's gate sat at the depth of a leaf, so its own branch of 1.35 ns came on top of the full tree. Lane 1 holds 1,365 registers, fed by the crossbar at the other end of the hub, and those paths carried most of the hold cells. ``clock_tree_synthesis -balance_levels`` gave the same tree, hold-cell count and slack as without it.

Fix
---

The clock tree stage now moves each gate whose registers' mean arrival lies more than 0.15 ns from the ungated mean to the buffer of the ungated tree, within 600 um, whose arrival closes the gap, in up to four passes (Floorplan specification, Clock tree). Three findings of the first tries changed the step before this run.

* The tree builder also moves every gate to the root of its branch, up to 1.1 mm from the logic of its enable. Lane 0's ``nand4_1`` then drove 0.26 pF with 4.7 ns of slew into the gate, and the stage's worst setup path (-0.91 ns) ended on that enable, because no electrical repair ran after the tree. It runs there now (10 slew and 18 capacitance misses, 33 buffers).
* A gate hung straight on a node 573 um away had 184 ps of clock slew at the slow corner. A gate more than 300 um from its node now gets an ``sg13g2_buf_16`` beside it.
* Balanced on the placement estimate, the gates' branches read 0.2 to 0.7 ns faster once globally routed (``u_tp``'s registers 0.68 ns, ``u_fr1``'s 0.60 ns), since the clock wire figure (2.56 ohm/um, fitted over all clock nets, most of them short leaves) is far above the routed layers' 0.44 ohm/um. At global route, 747 endpoints then missed hold (-0.399 ns slow), the hold repair added several hundred buffers, and the incremental global route after it stopped with congestion (GRT-0116). The gates are now balanced on a global route of the whole block, with the global-route stage's layer reserves.

New leaves for registers left on branch nets now group only registers within 100 um of each other. The leaf of commit 0a65da5 that drove three front-end write-data registers 650 um apart, the clock-pin slew miss of its sign-off (224.66 ps at typical), was built from a list cut in eights by x alone.

Results
-------

All runs below started from the same placed database (``.ci/run`` of commit 817aba8, RTL of 37b155e), with 4 to 8 threads. The first column is the tree stage of commit 12c4191 (run record Routed database of 0a65da5). The last is the stage as committed in ba98894, run with 8 threads in ``build/flow``.

=================================== ============== ================= ================= =================
Figure                              Before         Placement         Placement         Global-route
                                                   estimate, no      estimate, repair  estimate, repair
                                                   repair after tree after tree        after tree
=================================== ============== ================= ================= =================
Tree stage setup, slow (ns)         -0.782         -0.906            -0.012            -0.012
Tree stage hold, slow / fast (ns)   -0.733/-0.438  +0.109/+0.050     +0.123/+0.050     +0.210/+0.046
Hold cells of the tree stage        2,587          1,248             1,222             1,414
of them on SRAM inputs              121            92                96                75
Global route, hold before repair    -0.567/-0.389  not run           -0.235/-0.176     -0.070/-0.108
Hold endpoints at global route      610                              603               219
Global route, end, setup (ns)       +0.098                           +0.054            +0.044
Global route, end, hold (ns)        -0.047/-0.101                    +0.019/-0.049     +0.158/-0.024
Global route overflow               0                                0                 0
=================================== ============== ================= ================= =================

The second and third columns balance the gates on the placement estimate. The run with that balance and the electrical repair but without the gate buffers (1,249 hold cells, tree setup -0.003 ns) is the one whose global route stopped on congestion. The fast-corner hold miss at the end of global route is one endpoint of 0.024 ns, left to the post-route stage as the flow intends.

Commit f8edd3c's stage gave nearly the same figures (1,423 hold cells, global route +0.093 ns and +0.107/+0.017 ns), but its detailed route stopped at once::

    [ERROR DRT-0222] Pin u_chip_buffer/u_cb2/u_read_gate/delaybuf_17_core_clk/X is not visited by any guide

A gate had been moved off that delay buffer in a later pass and left it without loads, and the cleanup removed only buffers named ``clkbuf``. Commit ba98894 removes unloaded delay buffers too (11 buffers in all, against 1 before).

On the global-route parasitics of f8edd3c's stage, the mean arrival of each unit's registers at the slow corner lies between 3.20 ns (``u_cv3``) and 3.86 ns (the core reset synchronizer), with the three lanes at 3.67, 3.75 and 3.67 ns. One crossbar register arrives at 2.24 ns. The worst clock-pin slew read there at the slow corner is 132 ps, and no clock net drives more than 8 loads. That tree has 3,194 buffers on ``core_clk`` in 11 to 22 levels and 87 on ``fe_clk``. These are estimates before detailed routing, and they were not taken again on ba98894's stage. Clock-pin slew at typical and the port register skew are judged by sign-off on the routed layout, which has not been run on this tree.

The cell area at the end of ba98894's global route is 1,811,051 um2 (53.2% of the rows). Its detailed route was started on 8 threads in ``build/flow`` with saved passes.
