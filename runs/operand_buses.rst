Operand buses
=============

Detailed routing of 8f8f952 was held up in the band of the hub in front of the covariance channels, where the crossbar's operand multiplexers put about half the wire demand (run record Detailed routing of 8f8f952, continued). Each of the nine lane operands (a, b and c of three lanes) was a one-hot AND-OR over 26 sources, the 22 halves of the eleven read registers and the chip, held chip, constant and pivot words, so every read-register bit drove 9 AND terms across the crossbar and every select bit 32.

How many halves one operation reads
-----------------------------------

A simulation monitor, bound into the testbench for this measurement only and not kept, counted in all nine testbench runs the distinct memory halves that the used operands read in each cycle in which the lane operand registers load (1,287,941 cycles). An operand counts only where the lane uses it: a and b on a step that is not skipped, c as the initial term of a first step, the scale of a last step or the pivot load. The most that one cycle reads, by phase:

====== ====== ====== ====== ====== ====== ======
CORR   KAL    MID    SYS    MF     CHOL   SUB
====== ====== ====== ====== ====== ====== ======
3      6      1      4      4      4      3
====== ====== ====== ====== ====== ====== ======

Outside KAL an operation reads at most one half for each lane plus one shared half. A fixed assignment of buses to operands fails in most phases, so the buses are assigned in every operation. With four buses assigned first-fit, 41,005 of the 189,896 KAL cycles would need a fifth.

Change
------

Commits 87df73f and 8e52fd3 give the crossbar four read buses. Two stages ahead of the lane registers the used halves are given buses in operand order, and an operand that names a half already on a bus shares it. The last stage is still a plain AND-OR of registered words, first the 22 halves onto each bus and then the buses, chip, held chip, constant and pivot word into each operand, so no latency changes. Every read-register bit now drives 4 AND terms instead of 9, and the AND terms fall from 6,921 to 4,553. KAL splits a step whose lanes would read more than four halves across two cycles, in the same way as it splits a step whose reads clash on a port. The assertion ``bus_no_overflow`` fires if an operation ever needs a fifth bus. It was seen to fail with the crossbar's buses and KAL's former issue, with KAL limited to five, and with the assertion's limit lowered to three.

Every result stays bit-exact. All nine testbench runs pass, and ``signoff run --only lock,design,bench,coverage,mutants`` passes. The fully loaded slot takes 73,956 cycles against 69,956 before, all of the difference in KAL, within the specification's 89,775.

Synthesis reads 97,129 cells against 99,204, the crossbar 23,838 against 26,243 and KAL 12,112 against 11,683.

Placement, clock tree and global route
--------------------------------------

The flow ran unchanged from a clean build folder on 8 threads, and reached global route in 55 minutes.

================================================= =============== ===============
Figure                                            8f8f952         operand buses
================================================= =============== ===============
half-perimeter wire length at placement           7.60 m          7.26 m
of it, crossbar nets                              2.48 m          2.31 m
estimated demand in the band at placement         1.51 m          1.18 m
global-route wire length                          11.82 m         10.41 m
global-route demand, Metal2 to Metal5             1,273,618       1,109,063
Metal4 and Metal5 usage                           30.6%, 35.8%    25.6%, 28.6%
global routing time                               11 min 31 s     2 min 49 s
overflow                                          0               0
setup at placement                                -0.536 ns       -1.368 ns
setup after the clock tree                        -0.352 ns       -1.829 ns
setup at global route, after repair               +0.002 ns       -0.943 ns
hold at global route                              -0.275 ns       -0.144 ns
cell area at global route                         1,861,685 um2   1,828,656 um2
utilization of the rows                           54.7%           53.7%
================================================= =============== ===============

The estimates of wire length and band demand come from the nets' bounding boxes, the others from the tools' reports.

Routing demand falls by 13% and the global router finishes in a quarter of the time. Setup is worse, and the worst endpoints are no longer the operand registers but the crossbar's own control: the memory request registers, the write-back queue heads and the issue stage. The worst path at placement runs from the pivot write request through the pending check and ``fire_rd`` into ``mem_req[1]``, and its cells zigzag 400 um south and back twice, with an ``sg13g2_nand3_1`` and an ``sg13g2_a221oi_1`` driving about 0.1 pF each (1.09 and 1.75 ns)::

     1  0.097  1.363  1.091  3.991 v u_crossbar/_35714_/Y (sg13g2_nand3_1)
     1  0.085  1.703  1.753  5.743 ^ u_crossbar/_35715_/Y (sg13g2_a221oi_1)
                                   8.080 ^ u_crossbar/mem_req[1]$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)

The read registers moved toward the macros (median 1,953 um from the west edge against 1,673 um), once each of their bits had 4 loads instead of 9, and the request and write-back logic was spread between them and the issue stage. The tree stage's repair stopped at -1.569 ns on that endpoint for over 1,000 iterations.

The control paths were moved onto registers afterwards (run record Crossbar control from registers), and that RTL meets setup at global route.

Detailed routing
----------------

The global-route database of 823f9bf was routed by the flow's routing stage on 8 threads, to learn whether the read buses end the routing problem of 8f8f952, whose run had the same settings.

====== ============================ ============ ==========
Pass   8f8f952 (8 and 14 threads)   823f9bf      time
====== ============================ ============ ==========
1      68,789                       52,621       14 min
2      32,750                       20,980       15 min
3      32,308                       19,904       14 min
4      11,166                       4,334        14 min
5      6,875                        1,690        6 min
6      4,955                        1,332        5 min
7      4,009                        1,036        7 min
8      3,191                        796          8 min
9      2,257                        646          7 min
10     1,847                        459          14 min
11     1,121                        201          11 min
12     754                          158          14 min
13     520                          156          16 min
14     352                          150 at 70%
====== ============================ ============ ==========

Every pass ends with fewer violations than the same pass of 8f8f952, and the count fell below 500 after the tenth pass, in about 1 hour 45 minutes, which 8f8f952 reached only after its fourteenth pass and about 5 hours. The routed wire is 8.16 m against 9.44 m. From the twelfth pass on the count stays near 150 (158, then 156), each pass takes 14 to 16 minutes with its CPU time equal to the elapsed time, and the violations left are Metal2 shorts (86) and spacing (54) with a few on Metal3 and Metal4. The run was stopped in its fourteenth pass when the work ended, so it is not known whether the router clears them or where they lie. The stopped run has no routed database, and nothing of 823f9bf was extracted.
