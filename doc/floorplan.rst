Floorplan
=========

Juniata-JD is one flat block of 2,976 x 1,860 um. Its fifteen SRAM macros are arranged around a central hub that holds the lanes, the reciprocal square root, the crossbar, the sequencer and the command decoder. Every read port faces the hub through a pin channel of its own, and the front end sits beside the chip buffer on the west side. The north-east corner is a keep-out over the chip's fuse bank. The floorplan script derives every position from the outline, the keep-out and the macro sizes, so a new outline needs no new coordinates. The script finds the macros by master and instance name, and fails if any of the fifteen is missing or is of the wrong kind.

The kit macros close Metal1 to Metal4 over their whole area. The global router also closes the layer above a macro's highest obstruction, so it gives Metal5 over the SRAMs no capacity either, and no signal wire crosses a macro in global routing. Every wire between two channels must therefore leave its channel at an open end. The arrangement below keeps each channel for its own port, sizes it for that port's wires, opens every channel at both ends, and leaves no pocket of rows whose only way out is around a stack.

Outline
-------

The outline is set by two values, the die width and height, and is 2,976 x 1,860 um (1.6 to 1), frozen at RTL freeze. The specification's limits hold the die area to at most 5,535,360 um2. The core margin is 17.5 um on every side, rounded outward to the placement grid (0.48 um sites, 3.78 um rows), which gives the core below.

================ ======================================== ===================
Item             Extent (um)                              Size (um)
================ ======================================== ===================
Die              (0, 0) to (2,976, 1,860)                 2,976 x 1,860
Core             (17.76, 18.90) to (2,958.24, 1,840.86)   2,940.48 x 1,821.96
Keep-out         (2,380.8, 1,395) to (2,976, 1,860)       595.2 x 465
Hub              (800.3, 237.7) to (2,093.8, 1,400.7)     1,293.5 x 1,163.0
South opening    (812.2, 18.9) to (2,083.8, 237.7)        1,271.5 x 218.8
Command rows     (17.8, 247.7) to (800.3, 528.6)          782.5 x 280.9
North strip      (1,796.7, 1,400.7) to (2,380.8, 1,840.9) 584.1 x 440.2
West corridor    (17.8, 528.6) to (87.4, 1,840.9)         69.7 x 1,312.3
East corridor    (2,888.2, 18.9) to (2,958.2, 1,395)      70.0 x 1,376.1
Keep-out passage (2,083.8, 1,323.3) to (2,958.2, 1,395)   874.5 x 71.7
================ ======================================== ===================

The keep-out is a fifth of the die width by a quarter of its height. It holds a hard placement blockage and routing obstructions on Metal1 to Metal5 and TopMetal1, and the rows are cut at its west edge, so that no cell, macro, rail or signal wire can enter it. Only the TopMetal2 supply stripes cross it.

From north to south, the west column holds two rows of 1P macros with their 100-um channels, 2 x (118.78 + 100) = 437.56 um, then the four chip-buffer macros with 80-um channels, 4 x (136.97 + 80) = 867.88 um, hung from the hub's north edge. Both stand 80 um off the west edge. The rows left between the chip buffer and the vector macro ``u_vc0`` are open on three sides and take the command port. The north rows are two 1P macros wide with a 120-um gap between them, and with the corridor they reach 1,768.96 um from the core's west edge. The east stack of five 1P macros with 100-um channels is 993.9 um tall and stands 80 um off the east edge and 80 um below the keep-out. The second vector macro ``u_vc1`` lies under it, flush with the south edge, and the hub reaches the south edge between the two vector macros.

Utilization is measured over the placement rows, which are the core less the macros, their 10-um halos and the keep-out. The table gives the split.

======================================= =========
Area                                    um2
======================================= =========
Core                                    5,357,437
Keep-out inside the core                257,457
Macros (11 x 93,180.5 and 4 x 96,266.6) 1,410,052
Halos and row ends                      285,621
Placement rows                          3,404,306
Standard cells at 52%                   1,770,239
======================================= =========

The outline is set from the measured cell area so that the cells fill 52% of the rows, and it is set again at RTL freeze. Since the macros and the keep-out fraction stay fixed, the row area needed is the cell area divided by 0.52, and the die grows or shrinks at an aspect of 1.6 to 1 until the rows reach it. The positions follow, since both stacks hang from fixed edges and the command rows and the hub take what is left. The rows of the corridors and channels (about 1.1 mm2) count as free area here, although the placer keeps logic out of them, so the other rows are filled well above the overall figure (73% at 46.9% overall).

The outline was set so from the routed database of commit 00ed8dd, which holds 1,771,956 um2 of standard cells without fill, 57.6% of the rows of the earlier outline of 2,880 x 1,800 um, after the clock tree, repair buffers, hold cells and antenna diodes. Holding the 1,693,688 um2 of macros, halos and row ends fixed, and the keep-out at a fifth of the width by a quarter of the height, the rows reach 1,771,956 / 0.52 = 3,407,608 um2 on a die of 2,976 x 1,860 um (5.535 mm2, 1.6 to 1). The floorplan script gives 3,404,306 um2 of rows there. It also cuts the row below the keep-out whose upper rail would reach 0.04 um into it, since the grid leaves that rail out, and a cell placed there had no VSS. The final database must hold its cells to 52% of the rows within 3 points, and a placed database within 8.

Macros
------

Every macro lies with its long side horizontal and is placed unrotated, or mirrored about the x axis (MX) to turn its pins north. Both kit macros have all their signal pins on one long edge on Metal2. Each pin edge faces a channel that holds the wrapper's read register and carries the port's wires along the channel to its open end and on toward the hub. A 10-um halo around each macro is kept free of rows. Macro corners are rounded down onto the site and row grid. The pins are not on the routing pitch, so no shift of the macro can align them with the tracks. The global router's gcells are 7.2 um square from the die origin. When less than 1 um of the gcell that holds a pin edge lies outside the macro, the pins sit in a gcell that the macro closes almost fully, and the router overflowed there when ``u_fr1`` had its pin edge 0.18 um above a gcell line. Such a macro is moved one row toward its channel, which is why the lower north row and the chip-buffer stack sit 3.78 um lower than the channel widths alone give.

The arrangement follows the data flow. The eleven 64-bit read ports converge on the crossbar in the hub, so the memories read in most phases sit nearest to it. The factor memories serve KAL, SYS, CHOL and SUB, and two of them form the lower north row, whose channel opens straight onto the top of the hub. The tap memory is read once per shift and takes the far north-west corner. The covariance memories serve only KAL and stack below the keep-out on the east side of the hub, with their channels open to the hub and to the east corridor. The vector memories feed MF and SUB and the formatter. They sit on the south edge, turned north, one at each side of the south opening, where the formatter and the result port lie. ``u_vc1`` shares its channel with ``u_cv4``. The chip buffer is written from the west edge, so its stack lies on the west with the front-end logic on its east side, and port B faces the hub.

========= ======================== =========== ======== ======================
Instance  Kit cell                 Orientation Pin edge Lower-left corner (um)
========= ======================== =========== ======== ======================
``u_tp``  ``RM_IHPSG13_1P_256x64`` R0          south    (97.44, 1,719.90)
``u_fr0`` ``RM_IHPSG13_1P_256x64`` R0          south    (1,002.24, 1,719.90)
``u_fr1`` ``RM_IHPSG13_1P_256x64`` R0          south    (97.44, 1,500.66)
``u_fr2`` ``RM_IHPSG13_1P_256x64`` R0          south    (1,002.24, 1,500.66)
``u_cb0`` ``RM_IHPSG13_2P_256x32`` R0          south    (97.44, 1,262.52)
``u_cb1`` ``RM_IHPSG13_2P_256x32`` R0          south    (97.44, 1,043.28)
``u_cb2`` ``RM_IHPSG13_2P_256x32`` R0          south    (97.44, 827.82)
``u_cb3`` ``RM_IHPSG13_2P_256x32`` R0          south    (97.44, 608.58)
``u_cv0`` ``RM_IHPSG13_1P_256x64`` R0          south    (2,093.76, 1,194.48)
``u_cv1`` ``RM_IHPSG13_1P_256x64`` R0          south    (2,093.76, 975.24)
``u_cv2`` ``RM_IHPSG13_1P_256x64`` R0          south    (2,093.76, 756.00)
``u_cv3`` ``RM_IHPSG13_1P_256x64`` R0          south    (2,093.76, 536.76)
``u_cv4`` ``RM_IHPSG13_1P_256x64`` R0          south    (2,093.76, 313.74)
``u_vc0`` ``RM_IHPSG13_1P_256x64`` MX          north    (17.76, 18.90)
``u_vc1`` ``RM_IHPSG13_1P_256x64`` MX          north    (2,093.76, 18.90)
========= ======================== =========== ======== ======================

The kit cells are the ``_c2_bm_bist`` variants. The 1P macro measures 784.48 x 118.78 um and the 2P macro 702.83 x 136.97 um.

Channels
--------

Channel widths come from the congestion map of a global route with the routing stage's own settings (``make flow-congestion``). The figures below were taken when that route reserved half of Metal3 and 15% of Metal5 and blocked two gcells of 7.2 um beside every macro; the routing stage now reserves 60% of Metal2, 45% of Metal3 and none of Metal4 and Metal5, and the channels were not measured again with it. With those settings a horizontal channel kept about 23 tracks for each gcell of its height that is not blocked. A 64-bit port brings about 140 wires into its channel (64 read data, 64 write data, 8 address, 2 mask nets, request and write enable). An 80-um channel keeps about 160 tracks, and the covariance and upper north channels used 93 to 99% of them at their open ends. At 100 um the channel keeps about 230 tracks, so the same wires take about 70%. The chip-buffer port carries 32 bits each way and keeps 80 um, where it uses about half.

=================================== ============ ===================================================
Channel                             Height (um)  Open end
=================================== ============ ===================================================
Below ``u_fr1`` and ``u_fr2``       100          whole length, onto the hub
Below ``u_tp`` and ``u_fr0``        100.5        west corridor, column gap and north strip
Below each ``u_cb`` macro           80           east onto the hub, west corridor
Below ``u_cv0`` to ``u_cv3``        100          west onto the hub, east corridor
Between ``u_vc1`` and ``u_cv4``     176.1        west onto the hub, east corridor
Above ``u_vc0``                     100          whole length, onto the hub
=================================== ============ ===================================================

The gap between the two north columns takes the upper channel's wires south to the hub. It is 120 um wide, and the first global route with that gap used 65% of its vertical tracks. A soft placement blockage keeps logic out of it, so it serves as a passage.

The global placer does not see that a stacked channel is walled in by macros. Left to itself it fills such channels with crossbar and lane logic, whose wires then cross a macro to reach the neighbouring channel, and the global router does not detour such a wire far enough around the stack. Two measures prevent that. First, each stack stands off the core edge by a corridor of 80 um (the east stack also below the keep-out), so every channel opens at both ends and a wire between two channels of one stack has a short way round. A global route without the corridors counted 116 nets that crossed the covariance stack, and 65 um of corridor beside the router's macro margin gives about 160 vertical tracks for them. Soft placement blockages keep the corridors free of logic. Second, every channel between stacked macros, the rows between the chip buffer and the north rows, and the rows west of the keep-out and north of the covariance stack get a partial placement blockage that caps their density at 15%. The wrapper of a 1P macro (its read register, clock gate and repair buffers, about 5,800 um2) fills 7% of a 100-um channel, and the hold cells on its inputs add up to 4% more, so the cap holds the wrapper and keeps other logic out. The detailed placer reads a partial blockage as a full one, so the caps are removed right after global placement, once every cell has its place.

Pins
----

Pins lie on the die edge, on Metal3 on the west edge and on Metal2 on the south edge. Each group is confined to the stretch of edge in front of open rows or a channel, so that its wires enter the core without crossing a macro.

======================================= ===== ============================================
Ports                                   Edge  Stretch
======================================= ===== ============================================
``chip_*``, ``fe_clk``, ``fe_rst_n``    west  channel below ``u_cb1``, y 964.8 to 1,043.3
``cmd_*``, ``core_clk``, ``core_rst_n`` west  command rows, y 247.7 to 528.6
``res_*``, ``scan_*``, ``test_mode``    south south opening, x 812.2 to 2,083.8
======================================= ===== ============================================

Within its stretch, each pin is placed by the pin placer to shorten its net. No pin lies on the north or east edge.

Power grid
----------

The block has one supply, VDD and VSS. The grid is built before placement. Its stripes are listed below, with their offsets from the core's lower-left corner.

========= =========== ========== ========== =========== ========================================
Layer     Direction   Width (um) Pitch (um) Offset (um) Extent
========= =========== ========== ========== =========== ========================================
TopMetal2 east-west   10.0       100        20          full die width, the keep-out included
TopMetal1 north-south 2.2        75.6       13.6        core, except the keep-out
Metal5    east-west   2.0        40         10          over each SRAM, crossing its Metal4 pins
Metal1    east-west   0.44       3.78       0           every row
========= =========== ========== ========== =========== ========================================

The TopMetal2 stripes are the block's VDD and VSS pins, and the chip feeds each of them at both ends, on the west and east edges. Vias join TopMetal2 to TopMetal1 at every crossing, and TopMetal1 to the Metal1 rails through stacked vias. The SRAM supply pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` run north to south on Metal4 inside the macros, where the core grid never reaches. Metal5 straps cross every macro, join those pins through Via4 and reach the TopMetal1 stripes above through TopVia1. ``VDDARRAY!`` is joined to VDD. Global connection ties every cell and macro supply pin to its net.

A TopMetal2 stripe of 10 um (0.0145 ohm per square) has 1.45 mohm per um. Fed at both ends, a stripe of length L with a current I spread evenly along it drops I x L x 1.45 mohm / 8 at its middle, which is 0.539 ohm x I for L = 2,976 um. Each of the 18 VDD stripes feeds a band 100 um tall. For a block power of 200 mW at 1.08 V, a stripe carries 10.3 mA and drops 5.6 mV, which is 0.5% of the supply. The TopMetal1 stripes are at most 50 um from a TopMetal2 crossing, and each Metal1 rail runs at most 37.8 um from a TopMetal1 stripe, so both add far less. The limit is 3% per rail for the block alone. The static drop is measured at sign-off with the workload's power.

Each stacked via from TopMetal1 down to a rail cuts Metal2 to Metal5 over the strap's width. Every macro has its address, enable and clock pins in one cluster near the middle of its pin edge, about 21 pins within 20 um. On this outline a TopMetal1 strap falls on the cluster of ``u_tp``, and with its stacks in the first rows of the channel the global router overflowed by one track in two gcells there. The grid script therefore removes the stacks from TopMetal1 to the rails that lie within 5 um of a control-pin cluster, between the macro's halo and 15 um beyond it. The control span is read from each macro's pins. The cluster is at most 42 um wide, less than the strap pitch of 75.6 um, so each rail there loses at most one stack and is fed from the stacks of the neighbouring straps.

Scan chains
-----------

Every flip-flop is a scan flip-flop, and the clock gates take ``scan_en`` as their test enable. The flip-flops are replaced by their scan equivalents after the floorplan and before the power grid, because the replacement crashes on this kit once the grid is built. Their scan enable pins join ``scan_en`` at once, and their scan data pins stay open until the chains are stitched after global placement.

====== ================ ================= ============
Chains Inputs           Outputs           Clock
====== ================ ================= ============
0 to 7 ``scan_in[7:0]`` ``scan_out[7:0]`` ``core_clk``
8      ``scan_in[8]``   ``scan_out[8]``   ``fe_clk``
====== ================ ================= ============

Each flip-flop joins the chains of its clock domain, traced through clock gates to the clock port. The flip-flops of a domain are ordered along horizontal bands 50 um tall, alternating in direction from band to band, and the order is cut into chains of equal length (within one flip-flop). Chains therefore never mix clocks and need no lockup latches. A chain never ends on the first stage of a synchronizer, meaning a flip-flop that samples a reset port or a register of the other domain, because its scan output would then carry an unsynchronized value to the port. The stitching moves such a flip-flop away from the end of its chain. The RTL ties each ``scan_out`` bit low, and the stitching replaces that tie with the chain's last flip-flop. The order of every chain is written to ``build/flow/scan_chains.txt``, one instance per line, from the scan input on.

Placement
---------

Global placement runs with a target density of 0.60 in routability-driven and timing-driven mode. The timing passes weight the nets of the worst paths and keep the buffers that their repair inserts, except those between a macro's read pin and its read register, which are removed when the register is moved beside the pin. The channel caps are removed after it. Every register without a reset has its reset input tied high, and the floorplan's tie repair gives each load a tie cell of its own (16,009 cells). Before electrical repair, the loads of tie cells placed within one 30 um bin are moved onto one of them, up to the fanout limit of 8, and the others are removed, which leaves about 3,800. After the chains are stitched, inputs and outputs get port buffers, and electrical repair fixes slew, capacitance and the fanout limit of 8. The cells are then legalized, setup is repaired with ideal clocks, and a last detailed placement legalizes the repair. Every cell that the repair adds is joined to VDD and VSS by ``global_connect`` before the database is written, and every later stage that adds cells must do the same. Placement is timed with the flow's own constraints, which are those of ``func`` with ``scan_en`` left free, so that repair also sees the shift paths. ``test_mode`` is held at its ``func`` value of 0, except during port buffering and electrical repair, because the resizer leaves a constant net unrepaired and its tree to the SRAM wrappers and clock gates must meet the slew limit too. ``scan_en`` paths are bounded at 20 ns, half the 40 ns scan period, which is the input delay of the ``scan`` mode, where ``scan_en`` is timed as an input with ``test_mode`` at 1.

Every SRAM read port is registered beside its macro (Specification, section Read path). The placer weighs a register's input and output nets alike and put such a register anywhere on the line between the macro pin and the crossbar: on the placement of the RTL of commit 37b155e, 431 of the 832 read-data registers stood up to 1.5 mm from their macro, behind repair buffers on the macro's output pin. After global placement, each register driven by a macro pin therefore moves 14 um outside the macro's edge beside that pin, together with the tie cell that serves only it, and the detailed placer legalizes it there with the rest. Registers that other units' logic drives stay where the placer puts them, because moving them onto their driving gates filled the hub and cost setup at global route (run record Read registers beside their macros).

Electrical repair before the clock tree also buffers every net whose estimated wire exceeds 1,350 um. A buffer pays once one wire of length L is slower than two of L/2 with a buffer between them, which gives L = sqrt(4 (d + R C) / (0.76 r c)). For ``sg13g2_buf_4`` at the slow corner the Liberty gives an output resistance R of 1.09 kohm, an intrinsic delay d of 0.21 ns and an input capacitance C of 3.5 fF, and the placement wire figures (run record Wire estimates against the extraction) give r = 1.86 ohm/um and c = 0.237 fF/um, so L is about 1,600 um. The resizer's own search over all buffers and both corners gives 1,322 um, with ``sg13g2_buf_16``, and a shorter bound only adds delay. The bound is therefore 1,350 um of estimated wire, about 1.55 mm routed. Global-route repair uses the same bound.

The clock tree has ``sg13g2_buf_16`` at its root and levels, with a buffer at least every 200 um of trunk, and ``sg13g2_buf_4`` at its leaves, each of which drives at most 8 sinks within 60 um. With the largest buffer at every node and one every 100 um, the tree of d2294e5 had 3,149 buffers covering 141,000 um2 (7% of the cell area) in up to 23 levels. After the tree is built, every register that the tree builder left on a branch net, beside the next level's buffers, is moved to the nearest leaf of the same root within 100 um that has fewer than 8 sinks, since a branch wire runs up to a millimetre and its slew at such a register is well over the 150 ps limit. A register or clock gate with no such leaf, and one that a level or delay buffer drives from more than 150 um away, gets a new leaf buffer beside it. A leaf whose sinks span more than 100 um (width plus height) gets the largest buffer. Global route runs in two sessions. The first routes, repairs setup and hold on the routed estimate and inserts the antenna diodes. The second opens that database with its stored routes, repairs slew, capacitance and setup again to a margin of 0.1 ns, puts a diode in front of the pins of every net into an SRAM, one for each net and macro, with clocks and tied pins left out, and repairs the antennas of the nets that it rerouted. The SRAM views carry only part of the macro's own wire and gates, so the router's antenna check cannot see how close a net into a macro comes to the limit, and the diode protects it whatever route it takes. The post-route stage keeps each such diode on the net of its pin. Hold is left to the post-route repair stage, because the legalization after a hold repair there overflowed the hub. The split is needed because OpenROAD refuses every repair after ``repair_antennas`` in the same session (EST-0104). The setup repair of the second session can string dozens of buffers on one net, and removing them while the global routes are loaded crashed the router, so the post-route repair stage removes such chains before it starts the router and routes their merged nets again.

The tree builder gives each clock gate a branch of its own and hangs the gate on the register tree wherever its clustering puts it, often on a leaf, so the gate's branch comes on top of the full depth of the tree. On the placement of commit 37b155e the registers of lane 1 were clocked 1.35 ns after the ungated registers at the slow corner, and the read registers of ``u_fr0``, ``u_fr1`` and ``u_cv0`` 0.8 to 1.0 ns after them. The lane's registers took most of the 2,587 hold cells of that tree, and the port registers missed the skew limits in both modes. After the tree is built, each gate whose registers' mean arrival lies more than 0.15 ns from the mean of the ungated registers of its clock is therefore moved to the output of the buffer of the ungated tree, within 600 um, whose arrival closes the gap. The arrivals are taken on a global route of the whole block, made with the reserves of the global-route stage, because the wires that carry a gate's branch are long, and the placement estimate, whose clock figures are fitted over the short leaf nets, read them 0.2 to 0.7 ns slower than the global route does. The changed clock nets are routed again incrementally and the step is repeated up to four times. The stage's setup repair then runs on the placement estimate, but its hold repair runs on a new global route of the whole block, because the estimate reads the gates' branches late and padded every path into a gated lane (1,836 hold cells on the read registers' placement of the RTL of commit 37b155e, 1,085 on the global route). A gate more than 300 um from that buffer gets an ``sg13g2_buf_16`` of its own beside it, because the bare wire gave the gate's clock pin 184 ps of slew at the slow corner. Each SRAM's clock buffer is hung afterwards, on the gate's new clock net. The tree builder also hangs a few ungated registers on the leaves of the gates' tree. Each ungated register whose arrival lies more than 0.4 ns from the mean of its clock's ungated registers is moved to the leaf buffer of the same clock, within 150 um and with fewer than 8 sinks, whose arrival best matches that mean. One register of the crossbar's read words was clocked 1.35 ns early in this way on commit ba98894 and missed the port register skew of the ``scan`` mode. The tree builder also moves every gate to the root of its branch, up to 1.1 mm from the logic that drives its enable, so electrical repair runs again once the tree is complete. New leaf buffers for registers left on branch nets take only registers within 100 um of each other, since one leaf of commit 0a65da5 drove three front-end registers 650 um apart and their clock pins reached 224.66 ps of slew at typical.

Global route holds back 60% of Metal2, which carries every cell's pin access, and 45% of Metal3, and nothing of Metal4 and Metal5. The hub's global overflow was vertical, on Metal4 above the crossbar, while the upper layers were about a third used over the die. Less reserve on Metal2 moved the hub's demand into detailed routing as Metal2 shorts.

The floorplan check in CI holds the placed design to the rules below, and fails on any miss.

======================= =============================================================================================================================================
Rule                    Checked against
======================= =============================================================================================================================================
Outline and core margin die size from the settings, margin within one row
Macros                  fifteen by name and kit cell, inside the core, on the manufacturing grid, no overlap, locked
Orientation             ``u_vc0`` and ``u_vc1`` MX, all others R0
Keep-out                no instance, row or supply shape on Metal1 to TopMetal1, obstructions on each of those layers
Pins                    west and south groups as above, Metal2 or Metal3 only
Signal layers           Metal2 to Metal5 in the settings and in the database, inside Metal1 to Metal5
Utilization             cell area over the placement rows, within 8 points of 52% when placed and within 3 points in the final database
Scan chains             nine chains from ``scan_in`` to ``scan_out``, every scan flip-flop in one chain, one clock domain per chain, no chain ending on a first stage
Supplies                every supply pin of every instance on a net of its kind, ``check_power_grid`` clean on VDD and VSS
======================= =============================================================================================================================================

Every mode's constraints are also read on the placed design, and the check fails on an unconstrained endpoint, a missing input or output delay, or a name in the constraints that matches nothing.
