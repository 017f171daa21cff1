Registered unit boundaries routed, d2294e5
==========================================

Commit d2294e5 was built from synthesis in a clean folder. Synthesis through the clock tree and global route ran as ``make build/flow/grt.odb`` at commit 0e2b6b8 with ``flow/scripts/route_global.tcl``, ``route_repair.tcl`` and ``congestion.tcl`` changed to hold back nothing on Metal4 and Metal5, which d2294e5 then committed together with a new comment in ``route_global.tcl``. The global-route signature was renewed by hand for that comment, and detailed routing started from the database as built. Placement and the clock tree ran on 8 threads, global route on 4 and detailed routing on 8.

Placement and clock tree
------------------------

Placement and the clock tree repeated the figures of 34a30de, since only the chain procedure differs there. Placement ended at -0.34 ns with 14,077 buffers from electrical repair, and the clock tree at -0.663 ns (TNS -4.2 ns) with 1,386 hold cells (91 on SRAM inputs) and hold at +0.103 ns (slow) and +0.049 ns (fast). The tree stage removed 116 buffers of rebuffer chains that the lookup fault of earlier runs had left in the lanes.

Global route
------------

Two global routes from that clock tree differed only in the reserve above Metal3 (Metal2 0.60, Metal3 0.45):

=============================== ================ ================ ===================== ==================
Metal4 and Metal5 held back     Extra iterations Wire length (m) Setup before repair   Hold before repair
=============================== ================ ================ ===================== ==================
0.05 (0e2b6b8, 8 threads)       49               12.97            -16.192 ns            -1.383 ns
0 (4 threads)                   28               12.13            -12.810 ns            -0.390 ns
=============================== ================ ================ ===================== ==================

Both reached zero overflow. The first was stopped during its electrical repair, and the second was taken on. Its repairs went as follows (slow corner, with hold of both corners):

================================================== ======== ======== ========= =========
Step, d2294e5                                      WNS (ns) TNS (ns) Hold slow Hold fast
================================================== ======== ======== ========= =========
before repair                                      -12.810  -1,485.5 -0.390    -0.431
after setup repair, legalized and routed           -2.117   -10.1    -0.390    -0.431
after hold repair (8 cells)                        -3.411   -84.8    -0.247    -0.400
after the antenna repair (401 diodes, 116 jumpers) -9.226   -199.2   -0.252    -0.401
second session, electrical and setup repair        -0.648   -0.8     -0.252    -0.401
================================================== ======== ======== ========= =========

The second session inserted 453 buffers in 312 nets for slew and capacitance and 91 for setup, and its last antenna repair added 29 diodes and 186 jumpers with no violation left. The cells then covered 2,009,880 um2, 59.0% of the rows.

The worst path of the second session ends at ``gen_lane[2].u_lane/result[21]`` and runs through a chain of 35 ``sg13g2_buf_1`` that its setup repair had strung in series (``rebuffer34015`` to ``rebuffer34064``), 4.44 ns of the path. The database holds 424 rebuffer cells with 120 links between them. Since removing a buffer with the global routes loaded crashed the router in an earlier run, the post-route repair stage now removes such chains before it starts the router (commit 7903a4a). A test on this database removed 69 chain buffers without a crash.

Detailed route
--------------

Detailed routing (8 threads) started from that database and was stopped early in its eighth pass, when the work had to stop, with the violations falling by about 15% a pass. Its passes against those of the earlier runs:

========================== ============ ============ ============ ==========================
Pass                       b41e5dd      32262cc      d2294e5      d2294e5, minutes
========================== ============ ============ ============ ==========================
1 (iteration 0)            33,663       96,093       73,004       27
2                          8,423        66,898       42,784       26
3                                                    40,560       23
4                                                    16,606       19
5                                                    11,219       13
6                                                    9,398        14
7                                                    7,966        15
========================== ============ ============ ============ ==========================

b41e5dd reached no violation after its seventh pass. At the rate of the last passes, d2294e5 would need well over ten more. The violations of d2294e5 after its first pass lay on every layer, Metal2 the most::

    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Metal Spacing        0      0  11563      0    338      0   1311      0    261
    Recheck            199      0   7056      0   5480      0   4093      0   3001
    Short                0    165  16876    149   9131     75   7487     52   5715

After the fifth pass, Metal2 held 7,852 of the 11,219::

    Viol/Layer      Metal2   Via2 Metal3 Metal4   Via4 Metal5
    Metal Spacing     2734      0    236    297      0     22
    Short             5114      0   1496    919      1    395

No routed database, extraction or sign-off of this RTL exists.

Cell density in the hub
-----------------------

The cell area of the global-route database was summed in bins of 36 x 36 um by the origin of each cell:

=============================== =============== =============== ===============
Database                        Bins over 70%   Bins over 80%   Bins over 90%
=============================== =============== =============== ===============
b41e5dd, global route           1,011           489             153
d2294e5, placed                 1,152           616             164
d2294e5, global route           1,374           1,044           580
channels at 60%, placed         492             87              5
=============================== =============== =============== ===============

The hub of the registered-boundary RTL is filled to 80% and more over 1.35 mm2 once the repairs of the clock tree and global route have added their cells, twice the area of b41e5dd, and that is where the router's Metal2 violations come from. The placement with channels at 60% placed almost no bin over 80%, but its global route with no reserve above Metal3 left 3,474 overflows after five iterations against 551 for the unchanged floorplan (2,325 of them on Metal4 over the covariance stack, where its cells had moved), so spreading into the channels trades the router's detailed congestion for global congestion. The cells have to be kept out of the dense bins within the hub itself, or fewer of them placed there.

A trial placement of d2294e5 with one site of padding on the right of each of the 30,460 crossbar cells during legalization (``set_placement_padding -instances``, not committed) ended at -0.56 ns against -0.34 ns, with the same count of dense bins (620 over 80%, 157 over 90%) and 707 overflows after five global-route iterations against 551, so the legalizer's padding does not thin the hub either.
