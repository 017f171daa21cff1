Electrical margin of the post-route stage (trials L to N)
========================================================

The complete sign-off run of trial K read one slew miss and one register over its capacitance limit on the 133 MHz database::

    fail slew/scan/slow_1p08V_125C: 1 pins over; worst u_cv4/u_mem/A_REN 0.6068 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_fr0/rdata[16]$_DFF_P_/Q 300.3 fF (at most 300)

The post-route stage sized only the drivers that missed a limit on the extraction before it rerouted, and left out every cell with a pin on a clock net, registers included. On that extraction the ``A_REN`` net of ``u_cv4`` read 0.5838 ns with 0.183 pF of wire, and after the stage's routing 0.192 pF, because the router lays a changed net's neighbours again too. The ECO rounds missed for a related reason. Their setup sizing stopped at the resizer's own figure (+0.001 ns in round 1 on trial K), and the extraction after routing read -0.029 ns.

Fix
---

The stage now sizes every driver whose slew or capacitance comes within a share of the pin's limit, ``eco_electrical_share`` in ``flow/settings.tcl``. The timer lists pins in order of slack, not of their share of the limit, so every pin is listed and filtered. Registers are sized in the same step on their data output, with their clock pin and their place in the tree kept. A register may move up to ``eco_register_displacement`` (60 um) to find a site at its larger size, and any other cell up to 20 um as before. A gate that finds no site keeps its size and gets an ``sg13g2_buf_4`` beside it. The resizer's own electrical repair may not use ``sg13g2_buf_1``, since it sees no wire on its new nets. Setup sizing goes on to a margin, 0.05 ns in the base and 0.08 ns in the rounds, and its loop counts the endpoints below the margin. The rounds' own register sizing is dropped, since the stage covers it.

Trial L
-------

Trial L is the flow of 09c7ff0 on trial K's routed database, with a share of 0.95. The stage sized 40 of 41 drivers inside the share, 22 of them registers, and put 2 back to their old size. The repair then buffered those two nets with ``sg13g2_buf_1``::

    eco electrical sizing: 0 new, 40 resized, 2 back to the old size, largest displacement 15.12 um, 144 nets on changed cells
    eco electrical repair: 2 new, 0 resized, 0 back to the old size, largest displacement 49.01 um, 4 nets on changed cells
    eco: 72 cells added, 0 removed, 39 resized, 14 moved (0.01% of 112458 instances, largest 15.12 um), 289 nets routed again (72 of them new)

Setup in ``func`` read +0.060 ns and hold +0.049 ns in the flow's extraction. One of the new buffers, ``u_cv1/fanout29335``, drove 0.3055 pF of ``scan_en`` wire to eight read registers against its 0.3 pF, and ``u_cv3/rdata[32]`` read 0.2993 pF after it had been under 0.285 pF before the stage. The share was then lowered to 0.90, the reverted gates get a drive buffer, and ``sg13g2_buf_1`` is kept from the repair. The first start of that stage stopped on ``RSZ-3003``, because the resizer inserts no buffer after a dont-touch driver, which a reverted gate is. The gate is now freed while its buffer goes in.

Trial M
-------

Trial M is the flow of 9cf0ff5 on the same routed database, on 8 threads. The stage sized 85 drivers and put 8 back, which got 2 drive buffers, and the resizer added 2 more buffers::

    eco electrical sizing: 0 new, 85 resized, 8 back to the old size, largest displacement 18.90 um, 280 nets on changed cells
    eco drive buffers: 2 new, 0 resized, 0 back to the old size, largest displacement 20.82 um, 4 nets on changed cells
    eco setup sizing 1: setup wns 0.059 tns 0.0, 0 failing endpoints, 0 below the margin of 0.050 ns
    eco hold repair: 66 new, 0 resized, 0 back to the old size, largest displacement 66.65 um, 130 nets on changed cells
    eco: 74 cells added, 0 removed, 78 resized, 30 moved (0.03% of 112460 instances, largest 18.90 um), 429 nets routed again (74 of them new)
    router markers 0, antenna rounds 2

=============================== ========= ========= ========= =========
Flow's extraction, ``func``     trial K   trial L   trial M
=============================== ========= ========= =========
setup WNS, slow, 7.518 ns       +0.010    +0.060    +0.032
hold WNS, fast                  +0.049    +0.049    +0.020
nets routed again               176       289       429
slew misses                     1         0         0
capacitance misses              0         1         1
=============================== ========= ========= =========

The one capacitance miss of trial M is ``u_crossbar/halves[13]``, an ``sg13g2_sdfrbpq_1`` at 0.3003 pF. Before the stage it drove 0.2657 pF (89%), just under the share. One of its loads, the register ``u_crossbar/halves[398]``, was sized up in the same step, so the stage routed the 580-um net again, and its wire grew from 0.252 to 0.287 pF. The margin covers the drift of a net that keeps its route, not a net whose own route is laid again. A pass that sizes on the extraction after the stage's routing and routes once more, or a margin on every net that the stage reroutes, was not written.

A run of round 1's repair alone (``ECO_REPAIR_ONLY``) on trial L's final database, on 6 threads beside trial M, stopped on the same ``RSZ-3003`` and, after the fix, read +0.095 ns at 7.246 ns before routing. It was a test of the new code paths and was not routed.

Sign-off of trial M
-------------------

``signoff run signoff/jd_top.toml --record -j 6`` from a clone of 9cf0ff5 on trial M's final database took about 80 minutes, beside the ECO rounds, and ended::

    OPEN  electrical   17 of 19 items passed, 1820 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_crossbar/halves[13]$_DFF_P_/Q 301.1 fF (at most 300)
    PASS  slack        30 of 30 items passed, 1823 s
    PASS  gatesim      24 of 24 items passed, 3589 s
    PASS  drc          3 of 3 items passed, 4461 s
    SIGNOFF OPEN jd_top (not signed off): 28 passed; open: size, electrical; not applicable: frozen, rebuilt, levels, record

Setup is +0.032 ns at the slow corner and hold +0.020 ns at the fast corner, both in ``func`` and in ``scan``. The worst slew is ``u_tp/u_mem/A_DIN[27]`` at 0.5499 ns against 0.5952 ns, and ``u_cv4/u_mem/A_REN`` is no longer listed. Power is 131.0 mW, the IR drop 0.44% on VDD and 0.41% on VSS, DRC reads 0 markers, LVS passes, and the four faults of the own checks are caught. The run renewed the ``jd_top`` rows of ``runs/signoff.csv``.

=================================== ============ ============
Figure, sign-off                    trial K      trial M
=================================== ============ ============
setup, slow, 7.518 ns               +0.010 ns    +0.032 ns
hold, fast                          +0.027 ns    +0.020 ns
slew misses                         1            0
capacitance misses                  1            1
cell area                           1,796,501    1,796,793 um2
=================================== ============ ============

The own checks pass on trial M, each run on its own at 9cf0ff5: the scan shift through the nine chains, the four-state simulation after reset, and the floorplan check (52.8%, 1,796,793 um2 of cells in 3,404,308 um2 of rows). ``tests/antenna/run.sh`` on trial M's GDS (4 threads, beside the ECO sign-off run) passes, with four gates of two cells in the crossbar at 200.4 to 200.5 and none over 220.

Trial N: electrical passes after the stage's routing
----------------------------------------------------

The stage now extracts again after its own routing and runs electrical passes (``flow/scripts/eco_electrical.tcl``). Each pass reads every driver against its slew and capacitance limits on the new extraction, sizes or buffers each one within ``eco_electrical_share``, places those cells as the repair does, and routes their nets again. It stops when no such driver can be changed or after ``eco_electrical_passes`` (3) passes, and the stage fails if a pin is still over a limit, with fanout counted without the antenna diodes.

Trial N is the flow of 72dda7a on a new build machine, rebuilt from synthesis on 8 threads. Placement read +0.01 ns after repair from 55 endpoints at -0.640 ns, as trials J and K did, and the detailed route ended with no marker after two antenna rounds, in 112 minutes. The stage's repair gave the same change set as trial M (74 added, 78 resized, 30 moved, 429 nets routed again), and its routing again ended with no marker after two antenna rounds.

The check itself was run first with ``ECO_ELECTRICAL_PASSES=0`` on a copy of the routed database before the stage, with its extraction, and failed as it should::

    eco electrical check 1: 15 slew, 15 capacitance, 0 fanout misses, 86 drivers within 90% of a limit to size or buffer
    Error: eco_electrical.tcl, 55 30 electrical misses after 1 electrical checks

The same copy run as pass 1 sized 85 drivers and put 8 back, as the stage's own repair does on that database. On the stage's first routing, which repeats trial M's, the first check read the register of trial M's miss and 13 more drivers within the share::

    eco electrical check 1: 0 slew, 1 capacitance, 0 fanout misses, 14 drivers within 90% of a limit to size or buffer
    eco electrical pass 1 sizing: 0 new, 14 resized, 3 back to the old size, largest displacement 12.78 um, 46 nets on changed cells
    eco electrical check 2: 0 slew, 0 capacitance, 0 fanout misses, 4 drivers within 90% of a limit to size or buffer
    eco electrical pass 2: 0 cells added, 1 resized, 1 moved (largest 7.56 um), 2 nets routed again (0 of them new)

=============================== ================ ================
Flow's extraction, flow SDC     first routing    after pass 1
=============================== ================ ================
hold WNS, fast                  +0.007           -0.008
capacitance misses              1                0
slew misses                     0                0
=============================== ================ ================

The passes size registers up without a hold repair, and the faster clock-to-output of a larger register took hold at the fast corner below zero after pass 1, on the flow constraints. A hold repair after each pass's sizing, before its cells are placed, was not written. Pass 2 was routing when the work session ended, so trial N has no final database, no sign-off run, no ECO rounds and no antenna or own-check run. Trial M (flow of 9cf0ff5) stays the delivered 133 MHz database, and its capacitance miss stays open.
