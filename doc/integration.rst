Integration notes
=================

Juniata-JD is delivered as one flat hard block, ``jd_top``, in two steppings. The first runs ``core_clk`` at 133 MHz and the second at 138 MHz. The second is reached from the first by timing ECO rounds that keep the outline, pins, macros and clock tree frozen, so both steppings fit the same footprint and the same chip wiring. The block connects to the front end and the DSP subsystem on its west edge and to the demapper on its south edge. The meaning of every port is given in the Interface specification.

Port budgets
------------

Each budget is the part of the clock period that the chip may use outside the block. The block's own part is the rest of the period, checked at the slow and fast corners with on-chip variation. Budgets count from the mean arrival of the clock at the block's port registers, and every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 30 12 22 12 12 12

   * - Ports
     - Clock
     - Budget outside
     - 133 MHz
     - 138 MHz
     - Edge
   * - ``chip_data``, ``chip_valid``, ``chip_slot``
     - ``fe_clk``
     - input delay
     - 39 ns
     - 39 ns
     - west
   * - ``cmd_data``, ``cmd_valid``
     - ``core_clk``
     - input delay, 50%
     - 3.759 ns
     - 3.623 ns
     - west
   * - ``cmd_ready``
     - ``core_clk``
     - output delay, 40%
     - 3.007 ns
     - 2.898 ns
     - west
   * - ``res_data``, ``res_valid``
     - ``core_clk``
     - output delay, 40%
     - 3.007 ns
     - 2.898 ns
     - south
   * - ``res_ready``
     - ``core_clk``
     - input delay, 50%
     - 3.759 ns
     - 3.623 ns
     - south
   * - ``scan_in``, ``scan_out``, in ``scan`` mode
     - own chain clock
     - 50% in, 40% out
     - 20 ns, 16 ns
     - 20 ns, 16 ns
     - south
   * - ``scan_en``, in ``scan`` mode
     - ``core_clk`` and ``fe_clk``
     - 50% in
     - 20 ns
     - 20 ns
     - south
   * - ``scan_en`` in ``func``, ``test_mode``
     - static
     - none
     -
     -
     - south
   * - ``core_rst_n``
     - asynchronous, timed on ``core_clk``
     - input delay, 50%
     - 3.759 ns
     - 3.623 ns
     - west
   * - ``fe_rst_n``
     - asynchronous, timed on ``fe_clk``
     - input delay, 50%
     - 48.828 ns
     - 48.828 ns
     - west

Every input is timed as driven by an ``sg13g2_buf_4`` and every output into 20 fF. The chip must place a driver of that strength or stronger at each input and keep each output load at or below 20 fF.

Clocks and resets
-----------------

============ ================ ================ ==========
Clock        133 MHz stepping 138 MHz stepping ``scan``
============ ================ ================ ==========
``core_clk`` 7.518 ns         7.246 ns         40 ns
``fe_clk``   97.656 ns        97.656 ns        40 ns
============ ================ ================ ==========

``fe_clk`` runs at 10.24 MHz in both steppings. The setup uncertainty is 3% of each period and the hold uncertainty 50 ps.

The two clocks are asynchronous to each other and need no phase relation at the chip. No path between them is timed at the boundary. Inside, every crossing is bounded as described in the Clocking specification.

The mean clock arrival at the port registers, from which the budgets count, as the sign-off tool's clocks check reads it on the 133 MHz database:

============ ======== ======== ========
Clock        slow     typical  fast
============ ======== ======== ========
``core_clk`` 3.659 ns 2.324 ns 1.594 ns
``fe_clk``   1.140 ns 0.720 ns 0.490 ns
============ ======== ======== ========

The port registers of ``core_clk`` lie within 0.216 ns of that mean at the slow corner in ``func``, and those of ``fe_clk`` within 0.364 ns. The chip's clock tree must balance its own registers on these interfaces to that delay, which the Liberty view carries. The 138 MHz stepping keeps the clock tree, and its clocks check reads the same means within 0.002 ns and a spread of 0.215 ns for ``core_clk``.

Both resets are active low and must be asserted together at power-up. After that they may be asserted and released at any time, in any order, because each is synchronized inside the block. Each reset port is still timed like an input of its own domain, with the budget above and no hold check, so that its wire to the synchronizer stays within one period of that domain. Their minimum length and the effect of each are given in the Interface specification, section Resets. In ``scan`` mode each reset port drives its domain's internal reset directly.

Pins
----

======== ======= =========================================================================== ===== ==========================
Edge     Layer   Ports                                                                       Pins  Stretch of the edge
======== ======= =========================================================================== ===== ==========================
west     Metal3  ``fe_clk``, ``fe_rst_n``, ``chip_*``                                        20    y 964.8 to 1,043.3 um
west     Metal3  ``core_clk``, ``core_rst_n``, ``cmd_*``                                     36    y 247.7 to 528.6 um
south    Metal2  ``res_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``            54    x 812.2 to 2,083.8 um
======== ======= =========================================================================== ===== ==========================

Signals are routed on Metal1 to Metal5, and TopMetal1 and TopMetal2 carry only power. No signal pin lies on the north or east edge. The pin positions and layers are given in the Floorplan specification, section Pins.

Keep-out over the fuse bank
---------------------------

The north-east corner of the block, a fifth of its width by a quarter of its height (595.2 x 465 um, from x 2,380.8 um and y 1,395 um to the corner), is kept free for the chip's fuse bank. The block places no cells or macros there and draws nothing there on Metal1 to TopMetal1. Only the block's TopMetal2 VDD and VSS stripes cross it. The chip may place the fuse bank and its own wiring in that area below TopMetal2, and must route nothing of its own on TopMetal2 there.

The abstract view obstructs Metal1 to TopMetal1 over the whole outline except the keep-out, which it leaves open, and obstructs TopMetal2 over the whole outline, with the TopMetal2 stripes as power pins. The tool's abstract writer covers every layer that the block uses over the whole outline, the keep-out included, so the view script writes those obstructions again as two rectangles each and stops if any other obstruction reaches into the keep-out. The LEFs of both steppings were written so by ``make handoff`` at 9cf0ff5, which opened the keep-out on 6 obstruction layers and found no other obstruction there.

Power
-----

The block has one supply, VDD, with ground VSS. The SRAMs' array supply ``VDDARRAY!`` is joined to VDD inside the block. VDD and VSS are pins on TopMetal2 stripes that run the full width of the block, across the keep-out too. TopMetal1 stripes run north to south below them, except in the keep-out.

The chip's grid must join every TopMetal2 stripe at both ends, on the west and east edges. These are the feed points with which the block's static IR drop is analysed, and the limit of 3% per rail is for the block alone. The chip's own drop to the feed points adds to it and must fit in the chip's share. Stripe widths and pitch are given in the Floorplan specification, section Power grid.

Static IR drop on the 133 MHz database is 0.44% (5.32 mV) on VDD and 0.41% (4.96 mV) on VSS, with the feed points above, at 131.0 mW on the workload at 133 MHz, of it 51.6 mW in the clock network. On the 138 MHz database it is 0.46% (5.48 mV) on VDD and 0.43% (5.11 mV) on VSS at 134.3 mW, of it 53.1 mW in the clock network. Both figures come from complete ``signoff run`` records from a clone of 9cf0ff5.

Scan
----

The block has nine scan chains. In ``scan`` mode ``test_mode`` is held at 1, ``scan_en`` is 1 while the chains shift and is timed against both clocks with 20 ns of input delay, and both clocks shift at 25 MHz. In ``func`` mode the chip ties both to 0 (Interface specification, section Ports).

======= ================ ================= ============ ==================
Chain   Input            Output            Clock        Length
======= ================ ================= ============ ==================
0 to 7  ``scan_in[7:0]`` ``scan_out[7:0]`` ``core_clk`` 1,650 to 1,651
8       ``scan_in[8]``   ``scan_out[8]``   ``fe_clk``   159
======= ================ ================= ============ ==================

The lengths are those of the placed design of the RTL of d4336c7 and change with the RTL.

``test_mode`` holds every SRAM disabled, and the macros' BIST ports are tied off inside the block. The memories can therefore be tested neither by scan nor from the chip through their BIST ports.

Hand-off views
--------------

The Makefile builds every view from a clean checkout, for each stepping, with ``make handoff`` into ``build/handoff/jd_top`` (133 MHz, from ``build/flow``) and ``build/handoff/jd_top_eco`` (138 MHz, from ``build/eco``). Each Liberty view is written in a session that has only its own corner loaded, so the fast view keeps its own clock-to-output. The views of the 133 MHz stepping were built from the final database of trial M and those of the 138 MHz stepping from its round 2, by ``make handoff`` at 9cf0ff5. The clock-to-output of ``res_valid`` at the smallest load is 4.54 ns in the slow view and 1.98 ns in the fast view of the 133 MHz stepping, and 4.61 ns and 2.00 ns in those of the 138 MHz stepping.

=========== ===========================================================================
View        Contents
=========== ===========================================================================
GDS         the routed layout, with the standard cells and SRAM macros merged
LEF         abstract view: outline, pins, obstructions, open keep-out
Liberty     timing model of the ports in ``func`` mode, at the slow and fast corners
Netlist     Verilog netlist of standard cells and SRAM macros, with scan chains
SPEF        parasitics of the routed layout, maximum and minimum RC
SDC         constraints of the block in ``func`` and ``scan`` mode
=========== ===========================================================================

``make handoff`` copies the ECO scripts (``eco/``) with the 138 MHz views. The record of every round's WNS, TNS and changed instances is the run record ECO rounds at 138 MHz, in ``runs/``.

Which database is which, and what is open
-----------------------------------------

The 133 MHz stepping is the final database of trial M (``build/flow``), and the 138 MHz stepping is round 2 of the ECO rounds on it (``build/eco``). Both are built from the RTL of d4336c7 with the flow of 9cf0ff5, and the hand-off views above are of these two databases.

A complete ``signoff run`` of the 133 MHz stepping judged it SIGNOFF OPEN. Setup passes by 0.032 ns at the slow corner and hold by 0.020 ns at the fast corner. One register, ``u_crossbar/halves[13]``, drives 301.1 fF against its limit of 300 fF at the slow corner, and the cell count is over the size target. A complete ``signoff run`` of the 138 MHz stepping on ``signoff/jd_top_eco.toml`` judged it SIGNOFF OPEN on the size target alone. Setup passes by 0.086 ns at 7.246 ns and hold by 0.028 ns, every electrical limit is met, and the frozen check finds the logic, clock tree, pins and outline of the 133 MHz stepping unchanged. Neither stepping is signed off.

The sign-off tool's antenna check reads each SRAM through its view, which carries only part of the macro's own wire and gates, so nets into the macros are also checked on the GDS with a stricter copy of the kit's deck (``make check-antenna``). Every input port and every net into an SRAM has a diode beside its first gate. On the final GDS of both steppings no gate is over a ratio of 220 against the limit of 200, and four gates of two standard cells in the crossbar read 200.4 to 200.5. The chip's own wire to an input port counts toward the ratio of the port's first gate, whose diode protects it.
