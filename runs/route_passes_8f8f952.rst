Detailed routing of 8f8f952, continued
======================================

The global-route database of commit 8f8f952 (run record Clock tree and tie cells, 8f8f952) was routed again from the start, this time on 14 threads, to learn how many passes the router needs and where it spends them. The run had to stop with the work, and the routing stage had so far written its database only at its end, so commit e606f31 makes the stage keep the router's database after every pass and go on from the newest one when it is started again with the same inputs. A second run of the same database with that stage, on 8 threads, was started beside the first so that its passes could be carried into the next run.

Passes
------

The first nine passes on 14 threads gave exactly the counts of the earlier run on 8 threads, so the router's result does not depend on the thread count. The run with saved passes gave the same counts too (68,789 and 32,750 after its first two passes), so saving does not change the routing either.

=========== ============ ============ ============ ===========================
Pass        violations   8 threads    14 threads   14 threads, CPU time
=========== ============ ============ ============ ===========================
1           68,789       19 min       10 min       2 h 03 min
2           32,750       19 min       10 min       1 h 54 min
3           32,308       20 min       10 min       2 h 01 min
4           11,166       15 min       10 min       1 h 25 min
5           6,875        10 min       8 min        46 min
6           4,955        8 min        7 min        37 min
7           4,009        8 min        7 min        36 min
8           3,191        8 min        7 min        31 min
9           2,257        16 min       14 min       38 min
10          1,847                     25 min       49 min
11          1,121                     28 min       44 min
12          754                       37 min       52 min
13          520                       32 min       40 min
14          352                       46 min       55 min
=========== ============ ============ ============ ===========================

From the ninth pass on, the count falls faster (by 18%, 39%, 33%, 31% and 32%), but each pass takes longer and runs mostly on one thread, with CPU time one to two times the elapsed time. The router widens its work areas from pass to pass, and one area in the hub then holds up the whole pass. The machine's load average stood at about 1 in the tenth pass. More threads therefore do not shorten the end of the run.

Resuming
--------

The stage now keeps the router's database after every pass in ``build/flow/route_passes``, in a folder for each start of the stage, together with the signature of the stage's inputs. When that signature is unchanged, the stage opens the newest saved pass instead of the global-route database. The router starts its schedule again, and in its first three passes it only routes what is unrouted instead of ripping up everything, so a resumed run does not repeat an uninterrupted one exactly. Once the stage ends, the saved passes are deleted.

A test resumed the database saved after the first pass (68,789 violations) on 4 threads. Its first two passes ended at 43,328 and 43,332 violations, in 3 minutes each, against 32,750 and 32,308 for the uninterrupted run. The passes that follow rip up around violations as in the uninterrupted run, but a run resumed this early loses the first passes' clean-up, so the stage serves a run that is stopped late. The test was stopped after its second pass.

Resumed from the eleventh pass
------------------------------

The stage was started again on 12 threads with its inputs unchanged, and opened the database saved after the eleventh pass of the second run (1,121 violations). The router began its schedule again: three passes that only route what is unrouted, then passes that rip up around the violations, starting again from small work areas.

====== ============ ==========
Pass   violations   time
====== ============ ==========
1      1,121        1 min
2      1,120        1 min
3      1,120        0 min
4      1,017        6 min
5      934          6 min
6      906          8 min
7      877          6 min
8      852          8 min
9      852          11 min
10     827          25 min
11     645          23 min
12     518          38 min
====== ============ ==========

The short passes took off 3% to 10% each, and once the work areas widened the passes again took 23 to 38 minutes. After 2 hours 20 minutes the run stood at 518 violations, about where the uninterrupted run was after its thirteenth pass, and it was stopped. The database saved after its sixth pass was extracted on its own (run record Extraction of 8f8f952 before the end of detailed routing).

Where the router is held up
---------------------------

Global route was run again on the global-route database with the stage's layer adjustments and five iterations only, to read the usage of every gcell. A band of the hub in front of the covariance channels, about 1,100 to 2,080 um from the west edge and 860 to 1,250 um from the south edge, uses 90% or more of both its horizontal and its vertical tracks. This is the same band that overflowed on the earlier RTL (run record Registered unit boundaries: placement, clock tree and global-route congestion).

The nets through that band were compared with those of b41e5dd, whose hub routed in seven passes. The figures below are estimates from the bounding boxes of the nets' cells in the global-route databases, with each net's half perimeter spread evenly over its box, not the router's own demand.

======================================================== ============== ==============
Global-route database                                    b41e5dd        8f8f952
======================================================== ============== ==============
half-perimeter wire length, all nets                     7.94 m         8.49 m
of it, nets of ``u_crossbar``                            2.04 m         3.04 m
crossbar nets driven by repair buffers                   0.75 m         1.65 m
registered read data ``halves``                          0.14 m         0.28 m
estimated demand in the band                             1.05 m         1.64 m
share of it on crossbar nets driven by repair buffers    27%            51%
cells in the hub (800 to 2,083 um by 140 to 1,500 um)    72.5%          76.4%
======================================================== ============== ==============

The hub holds only 4 points more cell area than that of b41e5dd, but the crossbar's nets through the band carry about half as much wire again. Of the 5,746 nets that repair buffers drive inside the crossbar, 1,072 are driven by ``sg13g2_buf_8`` buffers that split long wires (744 mm in all, about 0.7 mm each) and 3,152 by ``sg13g2_buf_1`` fanout buffers (668 mm). Their sources are the registered read data and the one-hot operand selects (``a_hot``, ``b_hot``, ``c_hot``), each of which reaches the same source bit of every lane's operand multiplexer across the crossbar. The cause therefore lies in how the crossbar's operand multiplexers are built and placed, not in the router's settings.

Not done
--------

Neither run reached the end of detailed routing before the work stopped, so there is still no routed database of this RTL, and nothing was extracted, repaired after routing or signed off. The first run saved no passes and was stopped in its fifteenth pass. The second run repeated the first run's counts as far as its log reaches (1,847 after the tenth pass) and was stopped in its twelfth pass. Its databases after the tenth and eleventh passes were left in the build folder with the signature of the committed stage, from which the next run of the stage goes on if that folder is kept. The stage's script changed only in a comment after the second run had started, so that signature was written again from the committed files. The estimates of wire demand above were not checked against the router's own figures.
