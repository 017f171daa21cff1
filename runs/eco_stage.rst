Timing repair stage on the routed database
==========================================

``make eco`` repairs the routed database on its own extracted parasitics (``flow/scripts/eco_parasitics.tcl``), places every cell that the repair added or resized, routes again only the nets that the repair rewired or that touch a changed cell (``eco_repair.tcl`` with ``eco_place.tcl``), and reports timing on a new extraction (``eco_report.tcl``). The final stage reads its database, ``eco.odb``. The stage was run on the routed database of 00ed8dd (``route.odb`` of the first routed run), on 4 threads, in a build folder of its own.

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

The stage now places the changed cells itself (``flow/scripts/eco_place.tcl``) and never moves an unchanged cell. After each repair step (``repair_design``, each setup round, hold repair) every resized cell is put on the nearest free sites within 20 um of its place, with its old footprint kept reserved until its turn. A resized cell that finds none is set back to its old master in place and made dont-touch, so that the next setup round looks for another fix. Setup repair runs in up to ``eco_setup_rounds`` rounds, and the dont-touch marks are cleared before hold repair, which otherwise stops with RSZ-3009 on a net whose loads are all dont-touch. New cells go to the nearest free sites within 250 um, because ``repair_design`` can put a buffer of a long wire over a macro. The distances are ``eco_resize_displacement`` and ``eco_new_displacement`` in the settings.

A net loses its wires when its pins changed or it has a pin on a cell that was added, resized or moved, and ``global_route -start_incremental`` and ``-end_incremental`` give those nets new guides. ``detailed_route`` and the antenna loop (now the shared ``route_with_antennas`` of ``load.tcl``, also used by ``route_detail.tcl``), fill and ``global_connect`` follow. The input and output databases and the SDC are taken from ``ECO_INPUT``, ``ECO_OUTPUT`` and ``ECO_SDC``, which default to ``route``, ``eco`` and the flow SDC, so a later round at 7.246 ns can run the same scripts on its own files. ``ECO_SETUP_ROUNDS`` overrides the number of setup rounds.

The resizer times the nets that it edits without wire (EST-0027), as in the earlier run. A placement estimate made ahead of the extracted values stopped the first repair after remove_fillers with EST-0104 (inconsistent parasitics state), so it is not used.

Runs
----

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

Not run and open
----------------

* Setup repair is left out of the stage on this database, so its 2,166 failing endpoints stay. Repair of every endpoint needs the rows of the hub to hold the resized cells and the router to take about 3,000 nets, and neither was reached.
* The three stopped runs produced no database. Their router figures are from the first pass only.
* ``signoff run`` was not run on the new database, so the sign-off figures of 00ed8dd still stand in ``signoff/pending``. GDS and the hand-off views were not made from it either.
* The 7.246 ns figures come from the flow SDC with only the period changed. The ECO level's own constraints do not exist yet.
