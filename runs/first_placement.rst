First placements of the full RTL
================================

The flow ran from synthesis to detailed placement and the CI checks on two states of the RTL. Each openroad stage ran on 8 threads. The first run used commit 6c8067d with ``rtl/jd_kalman.sv`` added to the file list of ``design.json``, which did not yet name it although ``jd_sequencer`` instantiates it. The second used commit b856a95, whose list is complete. A run of ``make place flow-check`` takes 8 to 11 minutes, of which synthesis takes 2.3 and setup repair about 5.

Synthesis
---------

The first synthesis gave 71,772 cells without the buffers that ABC inserts, against 32,600 in the plan. The lanes and the crossbar account for most of the excess. Each lane was 12,900 to 13,000 cells against 6,200 planned, and the crossbar 16,000 against 4,500. Commit b856a95 has 85,316 cells, because ``jd_kalman`` adds 16,366, while the lanes fell to 11,400 each. ``runs/synth_cells.txt`` has the count of every unit for b856a95. ::

    unit                                             cells  flops   area um2  planned
    u_sequencer.u_kalman                             16366    590     182549
    u_crossbar                                       16296   2622     265099     4500
    gen_lane[0].u_lane                               11490    847     149740     6200
    u_sequencer                                       6684    660      92039     2500
    u_cmd_decoder                                     4374    892      77403     1200
    total                                            85316   9050    2611719    32600

Outline
-------

On the first outline of 2,400 x 1,500 um the scan-replaced cells of 6c8067d filled 80.5% of the placement rows, against the target of 52%, and the placer raised its own target density. ::

    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    Automatically adjusting to uniform density 0.8000.
    [INFO GPL-0042] Number of overflowed tiles: 28236 (40.77%)

The floorplan check failed on that figure alone. With b856a95 the cells filled 91.7% of the rows, and detailed placement stopped. ::

    [INFO GPL-0019] Utilization:                    91.660 %
    [ERROR DPL-0036] Detailed placement failed.

The outline was therefore raised to 2,880 x 1,800 um, still 1.6 to 1, where b856a95 fills 46.5% of the rows and the floorplan check passes. A scratch run of 6c8067d on 2,750 x 1,720 um had filled 48.9% and passed too. The chip-buffer channels now share the height that the west column leaves, so the script places the macros on any outline without new coordinates.

Timing
------

Timing is read in ``func`` at the slow corner with ideal clocks and placement parasitics. Hold is the worst over both corners.

=========================================== ======== ========= ========= ===========
Run                                         WNS (ns) TNS (ns)  Hold (ns) Utilization
=========================================== ======== ========= ========= ===========
6c8067d, 2,400 x 1,500, before setup repair -16.307  -23,356
6c8067d, 2,400 x 1,500, after setup repair  -4.589   -7,134    -0.420    80.5%
6c8067d, 2,750 x 1,720, after setup repair  -3.159   -5,532    -0.487    48.9%
b856a95, 2,880 x 1,800, before setup repair -29.400  -28,509
b856a95, 2,880 x 1,800, after setup repair  -14.642  -23,357   -0.521    46.5%
=========================================== ======== ========= ========= ===========

For 6c8067d, the larger outline shortened the wires by about 1.4 ns. Every failing path still needs a pipeline register or a shallower decode in the RTL. After repair the RTL limited timing in three places.

* The lane's first multiplier stage. ``gen_lane[2].u_lane/in_skip`` fans out through four buffer levels (1.7 ns) to the partial products, and 20 levels of XNOR and NAND follow before ``tree_re`` and ``tree_im``. The path arrives at 11.2 ns, and its last XNOR drives 168 fF in 1.6 ns because the cells are spread at 80% density.
* The crossbar's write queue. ``u_crossbar/wq_head`` reaches ``lane_owed`` through 33 levels of logic and arrives at 10.1 ns on the larger outline. Repair strung 14 ``rebuffer`` cells (1.6 ns) into this path. Removing every such cell made the worst slack -7.2 ns, so they were kept.
* The command decoder's queue registers and ``cmd_ready``, and the sequencer's ``state``, each about 3 ns short.

For b856a95 the worst slack of each unit after repair is below. The worst path runs inside ``u_kalman`` from ``group`` through 87 levels of logic and arrives at 21.5 ns after repair. The Kalman address generator computes ``op_addr`` from ``column`` and ``group`` in one cycle, with a remainder and a quotient by 3 and a product by 24 for the factor addresses. Some of its registers carry no RTL name in the netlist (``u_sequencer/u_kalman/_34310_``).

========================= ======== =================
Unit                      WNS (ns) Failing endpoints
========================= ======== =================
``u_sequencer/u_kalman``  -14.64   560
``u_cmd_decoder``         -14.60   828
``u_crossbar``            -12.87   569
``u_sequencer``           -10.31   319
``gen_lane[0..2].u_lane`` -6.02    579
``u_correlator``          -5.45    36
``u_formatter``           -2.87    82
``u_rsqrt``               -2.20    27
========================= ======== =================

The target of -0.376 ns (5% of the period) is not met. The hold figures come from the SRAM data pins at the fast corner (``u_chip_buffer/u_cb1/u_mem``), which are repaired after the clock tree.

Global route
------------

A scratch global route of the b856a95 placement, with layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5, took 18 minutes and ended with overflow. ::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          310188        153488           49.48%             1 /  2 / 380
    Metal3          544874        313055           57.45%             7 /  1 / 216
    Metal4          772176        208161           26.96%             2 /  2 / 1931
    Metal5          929897        302643           32.55%             5 /  1 / 125
    Total          2557135        977347           38.22%            15 /  6 / 2652

Of the 2,450 congested gcells, 2,318 lie over the covariance stack and 69 in its channels, and only 63 elsewhere. The placer fills the south-east strip and the stack's channels with hub logic, whose vertical wires must then cross the stack, where no vertical signal layer is free. The pin channels of the west stack and the north rows are not congested. The next floorplan pass is to keep the south-east strip for the formatter and the south ports, for example with a partial placement blockage, and to route again before any channel width is changed.

Not checked
-----------

The clock tree, detailed routing, extracted parasitics, hold repair, antennas and static IR drop were not run in these passes. The overflow figures in the outline section are the placer's own estimate. The 80-um channels have not yet been changed from the congestion map.
