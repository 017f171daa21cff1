Timing repair stage on the routed database
==========================================

``make eco`` repairs the routed database on its own extracted parasitics (``flow/scripts/eco_parasitics.tcl``), places every cell that the repair added or resized, routes again only the nets that the repair rewired or that touch a changed cell (``eco_repair.tcl`` with ``eco_place.tcl``), and reports timing on a new extraction (``eco_report.tcl``). The final stage reads its database, ``eco.odb``, and a later stage names another input by ``FINAL_INPUT``. The stage was run on the routed database of 00ed8dd (``route.odb`` of the first routed run) in a build folder of its own, on 4 threads before the bounded setup repair and on 3 threads since. Runs repeat exactly only at the same thread count.

Cause of the large displacement
-------------------------------

The earlier stage legalized with ``detailed_placement`` and moved about 6,100 unchanged cells. The repaired database was saved before legalization and each suspected cause was tried on it alone:

* On the routed database with fill removed and nothing changed, ``detailed_placement`` moves no cell. Cells off the site grid, one-site gaps and the removal of fill do not move anything by themselves.
* The repair adds 190 cells, all off the site grid, and resizes 1,085 (not about 200, as first counted). The resized cells grow by 1 to 21 sites, 573 of them by one site.
* Legalized without locks, 5,717 cells move, 5,240 of them unchanged, by up to 146 um.
* With every unchanged cell locked, ``detailed_placement`` fails on one resized flip-flop::

      [INFO DPL-0035]  gen_lane\[1\].u_lane/round_value\[7\]$_SDFF_PP1_
      [ERROR DPL-0036] Detailed placement failed.

* Searching the nearest free run of sites for each changed cell, with every other cell held, 273 cells keep their place and 316 find one within 5 um, but 298 need more than 20 um and 105 more than 50 um. The farthest is a resized flip-flop of the crossbar (``halves[361]``) at 516 um.

The rows are 58% full on average, but the rows of the hub around the lanes and the crossbar are full. A cell sized up there overlaps its neighbours and has no free site nearby, so ``detailed_placement`` resolves the overlap by pushing chains of unchanged neighbours along the rows, and with the neighbours locked its search finds no site for the largest flip-flops.

Method
------

The stage now places the changed cells itself (``flow/scripts/eco_place.tcl``) and never moves an unchanged cell. After each repair step (``repair_design``, each setup round, hold repair) every resized cell is put on the nearest free sites within 20 um of its place, with its old footprint kept reserved until its turn. A resized cell that finds none is set back to its old master in place and made dont-touch, so that the next setup round looks for another fix. Setup repair runs in up to ``eco_setup_rounds`` rounds of sizing and pin swaps on the worst endpoints only (see Bounded setup repair below), and the dont-touch marks are cleared before hold repair, which otherwise stops with RSZ-3009 on a net whose loads are all dont-touch. New cells go to the nearest free sites within 250 um, because ``repair_design`` can put a buffer of a long wire over a macro. The distances are ``eco_resize_displacement`` and ``eco_new_displacement`` in the settings.

A net loses its wires when its pins changed or it has a pin on a cell that was added, resized or moved, and ``global_route -start_incremental`` and ``-end_incremental`` give those nets new guides. ``detailed_route`` and the antenna loop (now the shared ``route_with_antennas`` of ``load.tcl``, also used by ``route_detail.tcl``), fill and ``global_connect`` follow. The input and output databases and the SDC are taken from ``ECO_INPUT``, ``ECO_OUTPUT`` and ``ECO_SDC``, which default to ``route``, ``eco`` and the flow SDC, so a round at 7.246 ns runs the same scripts with ``ECO_SDC=constraints/jd_top_eco.flow.sdc`` on its own files, and ``ECO_SETTINGS`` names a file of that round's own settings, read after ``flow/settings.tcl``. ``ECO_SETUP_ROUNDS`` overrides the number of setup rounds. ``ECO_REPAIR_ONLY`` stops the stage after the repair and prints the change set and its timing on the resizer's parasitics, so that a setting can be judged before any routing. After the report on the new extraction, ``ECO_REPORT_SDCS`` times the database again in the ``func`` and ``scan`` modes and at the other core period.

The resizer times the nets that it edits without wire (EST-0027), as in the earlier run. A placement estimate made ahead of the extracted values stopped the first repair after remove_fillers with EST-0104 (inconsistent parasitics state), so it is not used.

Earlier runs on 00ed8dd
-----------------------

Every run started from ``route.odb`` of 00ed8dd, was made by ``make eco FLOW_BUILD=build/flow BACKEND_THREADS=4`` with the routed database marked as given (``-o``), and used 4 threads. The repair itself takes about 5 minutes, and the router's pin access 8 more.

With three setup rounds over every failing endpoint, ``repair_design`` added 117 buffers and resized 51 cells (16 went back), the setup rounds resized 1,040, 351 and 130 cells (219, 94 and 35 went back), and hold repair added 73 buffers. Setup read -2.915 ns after the first round on the resizer's own parasitics, and -3.291 ns after the last, since the cells that went back lie on the worst paths of the hub. ::

    eco: 190 cells added, 1161 resized, 777 moved (0.67% of 116609 instances, largest 32.04 um), 3448 nets routed again (190 of them new)

The router's first pass over the 3,448 nets stood at 35,442 markers at 80% after 40 minutes, more than its first pass over the whole design had left (35,519 in 10 minutes on 8 threads), and the run was stopped. Setup repair limited to the worst endpoint (``-repair_tns 0``) still resized 864 cells and touched 2,698 nets, and ``-max_iterations 50`` resized 686 and touched 2,424, because the limit does not hold the repair's later phases. Both runs were stopped as the router began.

The stage therefore runs no setup round on this database (``eco_setup_rounds`` is 0) and repairs slew, capacitance and hold only::

    eco electrical repair: 117 new, 51 resized, 16 back to the old size, largest displacement 78.93 um
    eco hold repair: 73 new, 0 resized, 0 back to the old size, largest displacement 78.70 um
    eco: 190 cells added, 35 resized, 18 moved (0.02% of 116609 instances, largest 17.10 um), 512 nets routed again (190 of them new)

The router's first pass over the 512 nets left 9,511 markers in 11 minutes, and the passes after it brought them to 2,301, 1,911, 629, 330, 217, 209, 72, 23, 22, 1, 1 and 0, in 43 minutes with pin access. Antenna repair then found 32 nets and placed 74 diodes, the router's new run ended clean in 21 minutes, a second round placed 2 more, and the third check found none. The stage took 112 minutes on 4 threads: 1 for extraction, about 5 for repair and placement, about 100 for routing with the two antenna rounds, and 3 for the report. ::

    router markers 0, antenna rounds 2

The new database was extracted again and compared with the routed one. Every unchanged cell stands where it stood, and the only other new cells are the 76 diodes. Timing against 7.246 ns (the 138 MHz period) was read from the same extraction with the flow SDC at that period.

======================================== ============== ==================================
Figure                                   ``route.odb``  ``eco.odb``
======================================== ============== ==================================
setup WNS, slow, 7.518 ns                -4.937 ns      -4.360 ns
setup TNS, slow, 7.518 ns                -1,064.1 ns    -1,443.0 ns
setup WNS, slow, 7.246 ns                -5.201 ns      -4.624 ns
setup TNS, slow, 7.246 ns                -1,764.7 ns    -2,161.9 ns
hold WNS, fast                           -0.079 ns      -0.019 ns
hold WNS, slow                           -0.067 ns      +0.137 ns
slew misses (both corners)               553            260
capacitance misses (both corners)        333            264
fanout misses                            16             5
cells added                                             190 and 76 diodes
cells resized                                           35
cells moved                                             18, all resized, largest 17.1 um
new cells, largest distance                             78.9 um
nets routed again                                       512
router markers                           0              0
======================================== ============== ==================================

The earlier stage had routed 11,029 nets again and was stopped at 70,186 markers without a database.

The worst setup path improved by 0.58 ns, but TNS grew by 379 ns. The likely cause is that the resizer timed its 117 new buffers and their nets without wire, so the routed nets behind them load the buffers more than it assumed, and the added buffer delay lands on paths that already failed. This has not been checked path by path.

``make final`` then read ``eco.odb`` (4 minutes on 4 threads) and its report in the ``func`` mode gave the same figures::

    final_func slow: setup wns -4.360 tns -1442.969, hold wns 0.137 tns 0.000
    final_func fast: setup wns 2.146 tns 0.000, hold wns -0.019 tns -0.023

The ``scan`` mode has no setup miss and the same hold figures.

Bounded setup repair
--------------------

The stalled setup runs above changed too many cells for the router, and the cause lies in how ``repair_timing`` spends its passes. Its default runs a legacy phase over the failing endpoints and then a last-gasp phase. On 00ed8dd, with ``-repair_tns 0``, the legacy phase took the one worst endpoint from -4.369 to -2.998 ns with 22 resized gates and 11 pin swaps, and the last-gasp phase then resized hundreds more on every failing path, which ``-max_iterations`` did not bound::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -4.369 |     -400.8 |     -987.2 |   2181 | gen_lane\[1\].u_lane/in_init\[13\]$_DFF_P_/D
      34* |       0 |      22 |        0 |      0 |    11 |    +0.0% |   -2.998 |     -382.5 |     -941.5 |   2181 | gen_lane\[0\].u_lane/in_a\[25\]$_DFF_P_/D
      35+ |       0 |      22 |        0 |      0 |    11 |    +0.0% |   -2.998 |     -382.5 |     -941.5 |   2159 | gen_lane\[0\].u_lane/in_a\[25\]$_DFF_P_/D
     104+ |       0 |      79 |        0 |      0 |    19 |    +0.0% |   -2.998 |     -368.4 |     -885.8 |   2159 | gen_lane\[0\].u_lane/in_a\[25\]$_DFF_P_/D

The change set is therefore bounded at the repair. Each setup round is::

    repair_timing -setup -sequence "sizeup swap" -phases LEGACY -setup_margin 0.0 \
      -repair_tns <share of the N worst endpoints> -max_passes 20

The share is taken from the failing endpoint count before each round, so a round repairs exactly the ``eco_sizing_endpoints`` worst endpoints with at most ``eco_setup_passes`` passes each, and changes at most their product in cells. Sizing and pin swaps change only the cell and its own nets, and the resized nets keep their extracted wires, so the resizer times them better than the nets of a new buffer, which it times without wire. Each round's cells are placed as before, within 20 um or back to their old size, and every step prints the nets on its changed cells. A buffering pass (``-sequence "buffer sizeup swap"`` on the 20 and 50 worst endpoints) inserted no buffer at all, since the resizer builds no buffer tree on the routed wires (394 times RSZ-0075, ``makeBufferedNet failed``), so the stage has none. The defaults are 2 rounds of the 100 worst endpoints and 20 passes.

The settings were compared with ``ECO_REPAIR_ONLY`` on 00ed8dd, each on 1 thread in about 5 minutes, with the flow SDC at 7.518 ns, before the buffering pass was taken out. Every row includes ``repair_design`` (272 buffers and 51 resized cells, 16 back, 667 nets on the changed cells) and hold repair (73 buffers). Setup is read on the resizer's parasitics before routing. The 272 buffers compare with 117 in the earlier run, whose ``repair_design`` used the platform's wire figures instead of the fitted ones that came with the merge of main. That cause has not been checked.

======================================== ======== ========= ================== ========= ============== ===========
Setting                                  resized  added     moved, largest     nets      setup WNS      setup TNS
======================================== ======== ========= ================== ========= ============== ===========
before repair                                                                            -4.937 ns      -1,064.1 ns
1 round of 20 endpoints                  102      345       63, 19.6 um        995       -3.519 ns      -884.4 ns
2 rounds of 100, buffering on 20         346      345       213, 19.6 um       1,660     -3.267 ns      -510.2 ns
3 rounds of 300, buffering on 50         926      345       601, 37.2 um       3,175     -3.251 ns      -125.9 ns
every endpoint, 3 rounds (earlier run)   1,161    190       777, 32.0 um       3,448     -3.291 ns
======================================== ======== ========= ================== ========= ============== ===========

A cell resized in two rounds can move twice, which gives the 37.2 um. Most of the gain comes in the first rounds. The worst path stays near -3.3 ns in every setting, because its resized gates in the full rows of the hub find no free site within 20 um and go back to their old size (59 and 76 in the two default rounds). Hold repair meets 0.050 ns at the fast corner in every setting.

Routed test on 00ed8dd
~~~~~~~~~~~~~~~~~~~~~~

The stage with its defaults was then run with routing on the same database, by ``make eco FLOW_BUILD=build/flow BACKEND_THREADS=3 ECO_OUTPUT=eco_sizing`` with ``route.odb`` marked as given, under ``taskset -c 12-14`` on 3 threads. Extraction took 1 minute and the repair 13. ::

    eco setup sizing 1: 0 new, 202 resized, 59 back to the old size, largest displacement 19.62 um, 298 nets on changed cells
    eco setup sizing 1: setup wns -3.504 tns -756.9, 2038 failing endpoints
    eco setup sizing 2: 0 new, 249 resized, 76 back to the old size, largest displacement 19.62 um, 379 nets on changed cells
    eco setup sizing 2: setup wns -3.360 tns -509.6, 1643 failing endpoints
    eco: 345 cells added, 344 resized, 213 moved (0.18% of 116764 instances, largest 19.62 um), 1655 nets routed again (345 of them new)

Pin access took 9.5 minutes. The router's first pass over the 1,655 nets ended at 47,353 markers after 59 minutes, most of them shorts on Metal2 (15,633) and Metal3 (14,429), which is about 29 markers a net against 19 for the 512 nets of the run without setup repair. The second pass brought them to 25,688 in 37 minutes, with Metal2 shorts (13,702) and spacing (4,602) now most of them. The third pass stood at 24,406 at 80% after 18 minutes, hardly lower. ::

    [INFO DRT-0199]   Number of violations = 47353.
    [INFO DRT-0199]   Number of violations = 25688.
        Completing 80% with 24406 violations.

The run was stopped there, 2 h 15 min after it started, and produced no database. The markers fell by nearly half in the second pass and then stalled, so 1,655 nets are still too many for a round on this database. The two largest shares are the 667 nets on the cells of ``repair_design`` and the 677 nets of the two sizing rounds.

The 7.246 ns round and the reports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same repair on 00ed8dd with ``ECO_SDC=constraints/jd_top_eco.flow.sdc`` and ``ECO_REPAIR_ONLY`` (1 thread, 8 minutes, on the extraction of the routed test) took setup from -5.209 ns (TNS -1,789.0 ns) to -3.632 ns (TNS -961.1 ns) on the resizer's parasitics, with 345 cells added, 394 resized, 245 moved by at most 19.6 um and 1,758 nets to route again. The two sizing rounds resized 242 and 277 cells, of which 69 and 83 went back. Hold met 0.050 ns at the fast corner. The rules of ``make`` were not run for it.

The new reports were run alone on the database of the earlier stage without setup repair (``eco.odb`` of 000f308, its own extraction), each on 1 thread in about 3 minutes. Its figures in ``func`` equal those of the flow constraints, and the 7.246 ns figures with the ECO level's own constraints, which keep the 0.226 ns setup uncertainty, are slightly worse than those with only the period changed (-4.624 ns, -2,161.9 ns). The ``scan`` mode shows a hold miss at the fast corner, on the scan enable of an SRAM read register, that the flow constraints do not show and that the earlier ``final_scan`` report, made with the constraints from before the merge, did not show either (-0.019 ns)::

    eco_after_jd_top_func slow: setup wns -4.360 tns -1442.969, hold wns 0.137 tns 0.000
    eco_after_jd_top_func fast: setup wns 2.336 tns 0.000, hold wns -0.019 tns -0.023
    eco_after_jd_top_scan fast: setup wns 15.148 tns 0.000, hold wns -0.099 tns -0.121
    eco_after_jd_top_eco_flow slow: setup wns -4.632 tns -2186.311, hold wns 0.137 tns 0.000

    u_cv3/rdata[4]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)    1.58    1.48   -0.10 (VIOLATED)

Routed database of b41e5dd
--------------------------

On the routed database of commit b41e5dd (setup -1.515 ns, TNS -18.8 ns after extraction) the stage with its defaults changed few cells, routed them to no marker and gave the first database with setup repair, in 28 minutes on 7 threads (run record Routed database of b41e5dd)::

    eco: 103 cells added, 26 resized, 12 moved (0.01% of 117705 instances, largest 10.98 um), 283 nets routed again (103 of them new)
    router markers 0, antenna rounds 1
    eco_after slow: setup wns -0.590 tns -37.609, hold wns 0.162 tns 0.000

The final stage reads the stage's database since then.

First ECO round through make
----------------------------

The rule that applies ``eco/round_1.tcl`` to a copy of the base's final database ran once, on the final database of b41e5dd, from a scratch checkout of commit 6189bef (3 threads, about an hour). That commit's 138 MHz flow constraints left ``test_mode`` free, which was reverted afterwards, so its slack figures (-3.344 ns before, -2.288 ns after, against 7.246 ns) are not those of the 138 MHz constraints and are not used. The rule itself worked to a routed database::

    eco: 91 cells added, 271 resized, 204 moved (0.17% of 117693 instances, largest 19.86 um), 806 nets routed again (91 of them new)
    router markers 0, antenna rounds 1

Its reports in both 138 MHz modes were written. Sign-off was not run on it.

Routed database of 0a65da5
--------------------------

On the routed database of 0a65da5 (setup -0.736 ns after extraction) the stage took setup to -0.580 ns with 130 cells added, 22 resized and 352 nets routed again, but its router needed 33 passes and about 1 h 50 min on 8 threads, against 27 minutes for the base's own route from its fourteenth pass (run record Routed database of 0a65da5). Its first pass left about 6,500 shorts on Metal2 to Metal5. The first round at 138 MHz left 21,223 and 9,266 violations after its first two passes over 449 nets.

Two changes followed. The stage now runs in two sessions: the repair saves its placed database, with the guides of the nets to route, under the stage's signature (``ECO_OUTPUT_placed.odb``), and ``eco_route.tcl`` routes it while the router keeps its database after every pass (``ECO_OUTPUT_passes``). A stopped route goes on from the newest pass, as the routing stage does, without a new repair. The repair also delays ``scan_en`` after its input buffer, one ``sg13g2_dlygate4sd3_1`` at a time, until its hold from the front-end clock in the ``scan`` mode, taken as the flow's hold from the core clock less the difference of the two mean clock arrivals at each corner, meets 0.1 ns. Three cells read +0.121 ns in the first round at 138 MHz. Neither change has yet made a signed database.

Guides of the rerouted nets
---------------------------

On the read-register layout of d46b838 (trial F, run record Read registers beside their macros) the stage repaired as before, with 147 cells added, 76 resized, 44 moved and 517 nets to route again, but its router's first pass left 22,637 violations, and a second run from the saved pass stayed at 20,389, 20,402 and about 20,395 over three passes, all shorts and spacing on Metal2 and Metal3 across the hub. The database given to the router had 1,564 nets without wires. Counting them after each step of the repair on a copy of the stage showed where the others came from::

    UNWIRED after start_incremental: 0
    UNWIRED after repair_design: 34
    UNWIRED after hold repair: 144
    UNWIRED after scan_en: 147
    UNWIRED after wire destroy loop: 517
    UNWIRED after end_incremental: 1564

The global router's incremental end rerouted 1,047 nets that the round had not touched, 710 of them in the crossbar, and destroyed their wires. With ``-allow_congestion`` the count was the same. A full ``global_route`` on the same database routed only the 1,564 nets without wires, so the stage now leaves out the incremental mode and runs a full global route after the repair. Its first pass then left 7,512 violations and the route was clean after five passes and one antenna round, in about 30 minutes.

The rerouted nets then came out long. The full global route counts every routed wire against the tracks, so with the global-route stage's reserves on Metal2 and Metal3 it gave the 517 nets 304.9 mm of guides for 108.3 mm of half-perimeter, and 176.7 mm without them. Even without the reserves the guides went round the wires of the hub, and the router followed them. ``u_crossbar/bus_hot[64]`` was routed 2,125 um where it had run 861 um before the stage. The stage now also gives every rerouted net the guides that it was first routed in, beside the new ones, since its own tracks are free again.

============================================== ========= ========= ========= =====================
Trial F, slow corner (ns)                      setup WNS setup TNS hold WNS  router
                                                                   (fast)
============================================== ========= ========= ========= =====================
before the stage (extraction)                  -0.763    -7.1      -0.013    0 markers
incremental end (29a79ca)                      stopped   stopped   stopped   20,400 after 4 passes
full route, reserves kept                      -3.280    -270.3    +0.041    0 markers
full route, no reserves                        -1.184    -19.9     +0.041    0 markers
full route, no reserves, old guides (15ec841)  -0.649    -8.6      +0.041    0 markers
============================================== ========= ========= ========= =====================

The resizer had read -0.363 ns with the extracted wires of the unchanged nets, so the rerouted nets still cost about 0.29 ns. The routed database of ba98894 went from -0.650 ns to -0.836 ns through the stage with the incremental end, which had also stripped 147 untouched nets there.

Electrical repair on the routed wires (trial G)
-----------------------------------------------

Most of the 0.29 ns between the resizer's -0.363 ns and the extracted -0.649 ns on trial F came from new nets, not from rerouted ones. For the nets on the 40 worst paths of each path group after the stage (494 nets), the capacitance at the slow corner was read from the extraction before the stage (``eco_before``) and after it (``eco_after``) on copies of trial F's files (``correlate``-style script in a scratch folder, not committed). Rerouted nets that had existed before changed by at most 15 fF, most by under 3 fF. The largest loads were new::

    net                        before    after (fF)
    u_crossbar/net30169        new       273.9
    net30188                   new       268.3
    u_cmd_decoder/net30168     new       247.8
    u_crossbar/net30166        new       241.8
    net30196                   new       154.1
    u_crossbar/_17914_         108.9     123.4
    u_crossbar/_00288_          89.1      96.3

They are the output nets of the fanout buffers that the stage's ``repair_design`` inserted, all ``sg13g2_buf_1``, which the resizer times without wire (EST-0027). One of them, ``fanout30198``, drove 0.27 pF on the worst path of trial F, and ``fanout30191`` and ``fanout30190`` missed the capacitance limit at 0.51 pF. The resizer had read 20 fanout misses on the routed database, and none of those nets has more than 8 loads once its antenna diodes are left out. The sign-off tool leaves the diodes out of the fanout limit and the timer does not. The limit is the library's own, which ``set_max_fanout`` cannot loosen.

The stage of 528be1c changes the electrical repair in two ways:

* Each driver of a pin that misses the slew or capacitance limit on the extracted wires is sized up by one size of its own function, for up to three passes, before ``repair_design``. The wires stay as they were, so their extraction still holds. Clock tree cells are left alone. On trial F four drivers were sized up and 17 slew and 3 capacitance misses were left. The one driver of those that was looked up, ``u_crossbar/_20268_``, is an ``sg13g2_nand4_1``, which the kit has in one size only; the others were not looked up.
* When no net has more than 8 loads without its diodes, the 729 antenna diodes are taken off their nets for ``repair_design`` and put back after it.

The rest of the stage is unchanged. On trial F's routed database (the resulting database is called trial G here) the repair printed::

    eco electrical sizing pass 1: 4 drivers sized up; 17 slew, 3 capacitance misses
    eco: 0 nets over the fanout limit of 8 without their antenna diodes
    [INFO RSZ-0034] Found 7 slew violations.
    [INFO RSZ-0036] Found 5 capacitance violations.
    [INFO RSZ-0038] Inserted 9 buffers in 12 nets.
    eco setup sizing 2: setup wns -0.363 tns -0.4, 1 failing endpoints
    eco hold repair: 108 new, 0 resized, 0 back to the old size, largest displacement 27.02 um, 216 nets on changed cells
    eco: 120 cells added, 2 removed, 78 resized, 45 moved (0.04% of 111374 instances, largest 16.08 um), 469 nets routed again (120 of them new)
    router markers 0, antenna rounds 2

Extracted after routing (``make final gds`` at 528be1c on 8 threads, 70 minutes from the stage's start to GDS)::

    eco_after slow: setup wns -0.437 tns -0.665, hold wns 0.163 tns 0.000
    eco_after fast: setup wns 2.226 tns 0.000, hold wns 0.040 tns 0.000
    electrical misses: 4 slew, 0 capacitance, 23 fanout

============================================== ========= ========= ========= ============================
Routed database of d46b838, slow corner (ns)   setup WNS setup TNS hold WNS  electrical (flow's report)
                                                                   (fast)
============================================== ========= ========= ========= ============================
before the stage (extraction)                  -0.763    -7.1      -0.013    17 slew, 3 capacitance
trial F, stage of 15ec841                      -0.649    -8.6      +0.041    33 slew, 7 capacitance
trial G, stage of 528be1c                      -0.437    -0.7      +0.040    4 slew, 0 capacitance
============================================== ========= ========= ========= ============================

The flow's fanout count includes the diodes, so its 23 fanout misses are not the sign-off tool's figure. Against 7.246 ns the same layout reads -0.709 ns, TNS -13.2 ns (trial F: -0.921 ns, -31.1 ns). The slew misses left are the ``sg13g2_nand4_1`` ``u_crossbar/_20268_``, which drives a ``sg13g2_buf_8`` wire buffer about 300 um away (2.65 ns against 2.51 ns), and two SRAM address pins at 0.62 and 0.63 ns against 0.60 ns in the flow's extraction. The worst path runs through that same gate: ``u_crossbar/halves[445]`` drives 0.25 pF from an ``sg13g2_sdfrbpq_1``, then an ``sg13g2_a221oi_1`` and the ``nand4_1`` (2.27 ns), to ``u_crossbar/lane_init[61]``. The buffer that the flow's wire-length repair inserted on that net stands at the far end of the wire, so the smallest gate drives the whole length.

Drive buffers and the diodes through every repair (3f5e666)
------------------------------------------------------------

Three changes followed trial G:

* A pin on a macro now counts for its driver. The sizing of 528be1c had skipped every violating pin on a macro, so the two SRAM address pins above were not traced to their ``sg13g2_buf_4`` drivers.
* A driver that still misses after sizing and has no larger size gets an ``sg13g2_buf_4`` at its own place (``insert_buffer -net``), so that the gate drives a short net to it and the buffer drives the routed wire. The buffer's new net and the gate's shortened net have no extraction until the stage routes them, so the resizer still reads the gate on the whole wire; only the extraction after routing tells the gain.
* The diodes stay off their nets through setup, hold and ``scan_en`` repair, and go back after the last of them. Round 1 at 138 MHz on trial G's final database, with the diodes put back right after the electrical repair as in 528be1c, stopped at its first setup pass with a segmentation fault in the global router's net callback, called from ``odb::dbITerm::disconnect`` in the resizer's pin swap (``SwapPinsMove``). The same round repeated it on 3 threads in a scratch copy. Without the diode step it ran through (and inserted 26 fanout buffers in 24 nets), and with the diodes kept off to the end it ran through too. The cause inside the tool was not found. The repairs now time the nets without the diodes' pin capacitance; the extraction after routing has it.

The stage of 3f5e666 on trial F's routed database (a scratch copy of the commit's ``flow/``, 4 threads; called trial G2 here) printed::

    eco electrical sizing pass 1: 6 drivers sized up; 15 slew, 3 capacitance misses
    eco drive buffers: 5; 10 slew, 3 capacitance misses
    [INFO RSZ-0038] Inserted 5 buffers in 10 nets.
    eco setup sizing 2: setup wns -0.376 tns -0.4, 1 failing endpoints
    eco: 729 antenna diodes off their nets during the repair
    eco: 121 cells added, 2 removed, 90 resized, 54 moved (0.05% of 111375 instances, largest 18.90 um), 498 nets routed again (121 of them new)
    router markers 0, antenna rounds 2
    eco_after slow: setup wns -0.448 tns -0.875, hold wns 0.165 tns 0.000
    eco_after fast: setup wns 2.228 tns 0.000, hold wns 0.043 tns 0.000
    electrical misses: 0 slew, 0 capacitance, 22 fanout

Against trial G the slew misses of the flow's extraction fall from 4 to none, and setup stays within 11 ps (-0.448 against -0.437 ns; against 7.246 ns, -0.720 against -0.709 ns). Trial G2 was not signed off and is not the 133 MHz database of record: that is still trial G, and ``make`` at this commit builds G2's equivalent in ``build/flow``.

Not run and open
----------------

* On 00ed8dd the routed test with setup repair was stopped with markers left, so the figures of that database are on the resizer's parasitics. On b41e5dd the stage produced a routed database, whose sign-off was run only for slack, electrical, clocks and parasitics.
* The 7.246 ns round was run only up to the repair. The ``ECO_REPORT_SDCS`` rules of ``make`` and the merged ``eco.mk`` rounds were read through with ``make -n`` only, and the report script was run by hand.
* Hold is repaired under the flow constraints, which time ``scan_en`` from the core clock only, with the ``scan_en`` delay above for the front-end clock's reference. No other path of the ``scan`` mode is repaired in that mode.
* Buffering in setup repair is not available on the routed wires (RSZ-0075). The cause of the larger ``repair_design`` count after the merge (272 buffers against 117) has not been checked, nor has a placement of changed cells that keeps the routed Metal2 tracks of their neighbours free.
* The stopped runs produced no database. Their router figures are from the passes named only.
* GDS and the hand-off views were not made from a database of this stage.
