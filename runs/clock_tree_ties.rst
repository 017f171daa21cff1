Clock tree and tie cells, 8f8f952
=================================

The global-route database of d2294e5 covered 2,009,880 um2 of cells, 59.0% of the rows, and its hub was too full for the detailed router. Two kinds of cell in it did no logic work and sat mostly in the hub. The clock tree builder had used ``sg13g2_buf_16`` (45.4 um2) for all of its 3,149 buffers, leaves included, with a buffer every 100 um of trunk and up to 23 levels, 141,329 um2 in all. The tie repair of the floorplan had given each tied input a cell of its own, 16,009 tie cells (116,187 um2), nearly all of them on the reset inputs of registers that have no reset.

Commit 8f8f952 builds the tree with ``sg13g2_buf_4`` at the leaves and ``-distance_between_buffers 200``, and lets the loads of tie cells placed within one 30 um bin share one of them, up to the fanout limit of 8. Synthesis, floorplan, scan and global placement were taken from d2294e5 unchanged. Placement, clock tree and global route ran on 6 threads (``BACKEND_THREADS=6``), so a clean build at the Makefile's 8 threads may not repeat these figures exactly.

Clock tree
----------

The smaller leaves alone (a trial at 78888d7 with only the two settings changed) gave 1,056 ``sg13g2_buf_16`` and 1,749 ``sg13g2_buf_4``, setup after repair of -0.361 ns (TNS -1.2 ns) against -0.663 ns (TNS -4.2 ns), and 1,215 hold cells against 1,386. Clock-pin slew read at the typical corner with placement parasitics (an estimate, not the extracted figure that sign-off reads) then exceeded 150 ps at 39 pins. They lay on a few nets: a leaf of ``sg13g2_buf_4`` whose sinks spanned 310 x 510 um (281 ps), front-end registers driven directly by a level buffer 630 um away (224 ps), and the clock gate of ``u_vc1`` on a delay buffer's net of 1,975 um (214 ps). The clock tree stage of 8f8f952 therefore also gives every register or clock gate that a level or delay buffer drives from more than 150 um away a new leaf buffer beside it, when no leaf of the same root within 100 um has room, and gives the largest buffer to any leaf whose sinks span more than 100 um.

The tree of ``core_clk`` has 2,866 buffers over 13,200 sinks and that of ``fe_clk`` 79 over 163. ``report_clock_skew`` after the tree, at the slow corner, reads a latency of 1.61 to 3.70 ns for ``core_clk`` and 1.05 to 1.51 ns for ``fe_clk``. The 8,001 registers of the main tree sit 21 buffers below the port: one from electrical repair at the port, 6 delay buffers at the root that match the tree to the gated branches, the root buffer, 12 trunk buffers and the leaf. The clock gates still cover the lanes and ``u_rsqrt`` entirely and the SRAM wrappers' read registers, but none of the 3,960 registers of the crossbar, 2,449 of the sequencer or 969 of the decoder.

The stray sinks and upsized leaves raised the hold cells from 1,232 (a trial with the upsizing of leaves over 150 um only) to 1,589, since a new leaf delays its sinks by one buffer against their neighbours. A further trial that hung an SRAM's clock buffer on the nearest node within 500 um, instead of the node above its read registers' leaf, clocked ``u_tp`` one buffer late and its read path failed by 0.41 ns, so that rule was dropped.

=============================== ================ ==================
Clock tree stage                d2294e5          8f8f952
=============================== ================ ==================
tree buffers (named clkbuf)     3,121            2,862
their area                      141,329 um2      75,387 um2
levels of ``core_clk``          8 to 23          5 to 27
stray sinks moved, new leaves   84, 0            55, 131
leaves upsized                  0                119
hold cells                      1,386            1,589
setup after repair (slow)       -0.663 ns        -0.352 ns
TNS                             -4.2 ns          -1.8 ns
hold, slow and fast             +0.103, +0.049   +0.136, +0.049
pins over 150 ps (estimate)     32 (211 ps)      1 (188 ps)
cells (um2), utilization        1,965,100, 57.7% 1,810,898, 53.2%
=============================== ================ ==================

The tie sharing removed 12,194 of the 16,009 tie cells (88,500 um2) before electrical repair, which otherwise inserted the same 14,077 buffers in 4,099 nets as before. Placement ended at -0.54 ns against -0.34 ns, from a different first setup repair (203 buffers against 150), with the cells at 49.8% of the rows against 52.4%.

Global route
------------

=============================== ================ ================
Global route                    d2294e5          8f8f952
=============================== ================ ================
extra iterations to no overflow 28               29
wire length                     12.13 m          11.82 m
setup before repair             -12.810 ns       -13.808 ns
after the first session         -9.226 ns        -6.419 ns
after the second session        -0.648 ns        +0.002 ns
TNS                             -0.8 ns          0
hold, slow and fast             -0.252, -0.401   -0.275, -0.375
cells (um2), utilization        2,009,880, 59.0% 1,861,685, 54.7%
36 um bins over 80% / 90%       1,044 / 580      749 / 272
=============================== ================ ================

The first session inserted 951 buffers in 694 nets for slew and capacitance, 144 for setup and 54 hold cells, then 397 diodes and 4 jumpers. Its worst path after setup repair (``u_crossbar/lane_b[47]``, -6.42 ns, 1.05 ns for the next) was repaired by the second session, which inserted 355 buffers in 254 nets for slew and capacitance and 62 for setup, and added 21 diodes and 114 jumpers with no antenna violation left. Setup after it is met on the global-route estimate, short of the 0.1 ns margin that the session aims at. Hold is left to the post-route repair stage.

The dense bins at global route are fewer by 28% (over 80%) and 53% (over 90%), but still more than the 489 and 153 of b41e5dd.

Detailed route
--------------

Detailed routing of this database ran on 8 threads, with a clean-clone CI run on 6 threads beside it during its first pass. Violations after each pass, against the earlier databases:

========================== ============ ============ ============ =================
Pass                       b41e5dd      d2294e5      8f8f952      8f8f952, minutes
========================== ============ ============ ============ =================
1                          33,663       73,004       68,789       19
2                          8,423        42,784       32,750       19
3                                       40,560       32,308       20
4                                       16,606       11,166       15
5                                       11,219       6,875        10
6                                       9,398        4,955        8
7                          0            7,966        4,009        8
8                                                    3,191        8
9                                                    2,257        16
========================== ============ ============ ============ =================

Metal2 held 3,688 of the 4,955 violations after the sixth pass (1,377 spacing and 2,310 shorts), Metal3 694, Metal4 422 and Metal5 151. The violations fell by about 20% a pass from the sixth on, so at that rate it would need about 30 more passes to reach none, far beyond the time left. The run was stopped when the work had to stop, and its log, which the router writes in blocks, ends with the ninth pass. No database of it was saved, since the routing stage writes one only at its end. The passes of 8f8f952 fall faster than those of d2294e5 from the second pass on, but the hub still needs far more passes than b41e5dd, which had half the pin density there.

The count of the ninth pass is the router's progress line at 100%, since the log ends there.

The detailed routing of d2294e5 had been run again from its global-route database on 8 threads before this one and repeated the earlier passes exactly (73,004, 42,784, 40,560, 16,606, 11,219 and 9,398 violations). It was stopped in its seventh pass in favour of this database.

Where the cells go
------------------

The density caps and corridors of the floorplan span 1.37 mm2 (1.08 mm2 of pin channels capped at 15%, 0.29 mm2 of corridors under soft blockages) of the 3.40 mm2 of rows, so the 1,861,685 um2 of cells at global route fill the remaining 2.0 mm2 or so to about 90%, while the utilization over all rows reads 54.7%. Counted by pins, 394 bins of 36 um hold more than 0.20 signal pins per um2 (d2294e5 431, b41e5dd 214). In those bins the crossbar has 27,190 pins, the sequencer 25,910 and the lanes 17,221 to 19,804 each, against 17,238, 11,578 and 6,787 to 11,606 in b41e5dd, so every unit of the hub is denser since the unit boundaries were registered, not the crossbar alone.
