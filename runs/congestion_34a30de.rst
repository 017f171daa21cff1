Registered unit boundaries: placement, clock tree and global-route congestion
==============================================================================

The RTL with registered unit boundaries was taken from synthesis through the clock tree on commit 34a30de (8 threads), the first full run of that RTL with the flow fixes of the run record Repair after the antenna diodes, clock branch nets and the test_mode tree. Placement and the clock tree met their aims. Global route did not finish.

Placement and clock tree
------------------------

Placement ended at -0.34 ns at the slow corner with scan flip-flops, clock gates, OCV and uncertainty, within the 0.38 ns (5% of the period) asked of it. Electrical repair inserted 14,077 buffers in 4,099 nets (12,769 in 3,722 at b41e5dd). The clock tree moved 84 registers off branch nets and gave each of the 19 SRAM clock pins its own buffer. After its repair it read -0.663 ns (TNS -3.8 ns), with 1,386 hold cells, 91 of them on SRAM inputs, and hold at +0.103 ns (slow) and +0.049 ns (fast). The worst path runs from the crossbar's ``pw_need[3]`` through an ``sg13g2_a21oi_2`` that drives 0.23 pF into ``mem_req[4]``.

The registered read words show. From each SRAM's read register to its capture, the slow-corner slack after the tree is +2.77 ns (``u_cb3``) to +5.43 ns (``u_fr2``), where b41e5dd read -0.70 ns at ``u_tp``. ``core_clk`` reaches 13,200 sinks through 8 to 23 levels, 3,136 buffers and 19 gates and inverters. Every lane and ``u_rsqrt`` register is behind a clock gate, and none of the crossbar's 3,960.

The RTL proof (``signoff run --only rtl``) passed on the placed netlist of this run, with 4 of 45,421 compare points (``u_crossbar.skid`` bits) resting on random cycles.

Global route
------------

With the layer adjustments of the routing stage (Metal2 0.60, Metal3 0.45, Metal4 and Metal5 0.10) the router spent all 50 of its extra iterations and stopped::

    Metal2          348753        202388           58.03%             1 /  3 / 67
    Metal3          592455        409024           69.04%             3 /  1 / 80
    Metal4          890729        348203           39.09%             1 /  4 / 213
    Metal5          990196        481247           48.60%             3 /  1 / 236
    Total          2822133       1440862           51.06%             8 /  9 / 596
    [INFO GRT-0018] Total wirelength: 13459492 um
    [ERROR GRT-0116] Global routing finished with congestion.

A global route of five extra iterations with ``-allow_congestion`` (``flow/scripts/congestion.tcl`` with fewer iterations) was run on the stage databases to find where the demand comes from:

===================================== ========== ============ ================
Database                              Demand     Overflow     Wire length (um)
===================================== ========== ============ ================
b41e5dd, clock tree                   1,033,822  80           9,649,404
34a30de, placed before repair         935,801    165          8,546,054
34a30de, placed after repair          1,140,997  3,759        10,555,250
34a30de, clock tree                   1,227,513  5,062        11,424,765
===================================== ========== ============ ================

The registered-boundary RTL needs 19% more routing than the RTL of b41e5dd after the tree. The overflow lies in one band of the hub, about 950 to 1,200 um from the south edge and 1,300 to 2,400 um from the west edge, in front of the channels of the covariance stack. The placement repair's buffers and their legalization add 2.0 mm of wire over the whole die, 23% of it.

Global placement also shows that the target density of 0.60 has no effect on this floorplan. The placer counts the halos, corridors, keep-out and capped channels as fixed area and moves its target to the uniform density the cells need::

    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    Automatically adjusting to uniform density 0.7500.

Runs at 0.55 and with ``set_placement_padding`` ended at the same placement area and the same overflow after five iterations (155), since the target was moved in both and padding is read only by the detailed placer.

Less capacity held back
-----------------------

Two runs from the clock-tree database of this run held back less of Metal2 and Metal3, since the band's overflow was local and the die as a whole used 51% of the derated tracks:

================================== ======== ======= ================ ================ ===================
Adjustment, Metal2 and Metal3      Overflow Runtime Wire length (um) Extra iterations Setup before repair
================================== ======== ======= ================ ================ ===================
0.60 and 0.45 (34a30de, 8 threads) 596      stopped 13,459,492       50
0.50 and 0.40 (7 threads)          0        33:55   12,570,163       46               -18.358 ns
0.45 and 0.35 (8 threads)          0        06:26   11,526,177       20               -7.403 ns
================================== ======== ======= ================ ================ ===================

At 0.50 and 0.40 the router removed its overflow by detours: the worst path before repair ran through an ``sg13g2_nand4_1`` in the crossbar driving 0.90 pF. That run was stopped. The routing stage now holds back 0.45 of Metal2 and 0.35 of Metal3, close to the 0.65 and 0.5 that the kit's notes give for designs of this size. Detailed routing then has less spare capacity on Metal2 and Metal3 than before, and the channel figures of the Floorplan specification were derived with the earlier settings.

The first run at 0.45 and 0.35 crashed in its first setup repair's chain removal::

     2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# odb::dbNet::destroy(odb::dbNet*) in /usr/local/bin/openroad.bin
     4# odb::dbNet::mergeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     5# rsz::UnbufferMove::removeBuffer(sta::Instance*) in /usr/local/bin/openroad.bin

Its log also showed that ``remove_buffers`` found none of the lane chain cells, whose database names escape their brackets (``gen_lane\[2\].u_lane/rebuffer30509`` not found), so the procedure had removed only the crossbar's chains in every stage. A list of those names given to ``get_cells`` missed them too (36 of 75 found in a test on the clock-tree database), and a lookup of each name alone finds them all (37 cells left in the clock tree of 34a30de). Global route no longer removes chains, and placement and the clock tree remove them with that lookup.

The third run at 0.45 and 0.35 (commit b74f00c, 8 threads) started from the databases of this run up to the clock tree. Their inputs differ from b74f00c only in the chain procedure of ``flow/scripts/load.tcl``, so their signatures were renewed by hand in the scratch folder; a clean build will place and build the tree again with the corrected procedure.

Third run, commit b74f00c
-------------------------

Global route reached zero overflow after 20 extra iterations, and the first session's repairs held setup near the clock-tree figure. The antenna repair (451 violations, 502 diodes and 174 jumpers in five rounds) then cost 9.8 ns of setup and 0.5 ns of hold at the fast corner, and the second session repaired setup back to +0.086 ns:

=============================================== ========== ========== ========== ==========
Step, b74f00c (8 threads)                       WNS (ns)   TNS (ns)   Hold slow  Hold fast
=============================================== ========== ========== ========== ==========
global route, before repair                     -7.403     -458.9     -0.276     -0.303
after setup repair, legalized and routed        -0.633     -2.5       -0.276     -0.303
after hold repair                               -0.665     -4.5       +0.058     -0.090
after the antenna repair                        -10.441    -129.2     -0.243     -0.608
second session, after repair to 0.1 ns          +0.086     0.000      -0.243     -0.608
=============================================== ========== ========== ========== ==========

The second session's hold repair inserted nothing (RSZ-0064, -0.203 ns left at ``u_crossbar/lane_a[89]``), and its legalization moved cells by up to 45 um (13.5 mm in all). The incremental route of those moves did not fit::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

A copy of that session with ``-allow_congestion`` on its last incremental route ran to the end of the repair (``GRT-0115``, 129 jumpers and 14 diodes more) and then stopped on EST-0005 in its last estimate, so its overflow count was not printed. The worst hold miss after the diodes, ``u_crossbar/halves[557]`` to ``lane_b_conj[0]`` at the fast corner, has a capture clock 1.2 ns later than its launch, where both leaves lay within 40 um of their registers in the tree's database. The clock routes of the hub were therefore lengthened by the antenna repair or by the router's detours, which was not traced further. No detailed route was started.

The clock tree of this RTL also leaves 144 register clock pins more than 300 um from their driver, most of them SRAM read registers on the last level of a read-clock subtree behind its gate (up to 698 um, ``u_cv4/rdata[21]``), which the branch-net procedure does not move because that net has no buffer sink. Their slew was not measured.

What is open: the registered-boundary RTL needs about a fifth more routing in the hub than the floorplan was sized for, so any later legalization there overflows. The fix lies in the hub's placement or the floorplan, not in the router's settings.

Second session without hold repair, commit 32262cc
--------------------------------------------------

The second session was run again on the saved ``grt_antennas.odb`` of b74f00c without its hold repair, in a scratch folder with the same scripts otherwise (8 threads). It ended without overflow, and its last antenna repair (96 violations, 12 diodes) left none::

    grt slow: setup wns 0.086 tns 0.000, hold wns -0.243 tns -1.208
    grt fast: setup wns 2.208 tns 0.000, hold wns -0.608 tns -7.170

The routing stage's second session now leaves hold to the post-route repair stage. That database was taken as the global-route database of 32262cc, with its signature renewed by hand, and detailed routing was started from it.

Detailed route of 32262cc
-------------------------

Detailed routing (8 threads) was started from that database and was still running at its third pass when the work stopped, with violations falling slowly::

    [INFO DRT-0199]   Number of violations = 96093.     (first pass, 28 min 10 s)
    [INFO DRT-0199]   Number of violations = 66898.     (second pass, 23 min 52 s)

The routed database of b41e5dd had 33,663 after its first pass (9 min 56 s) and 8,423 after its second. With less of Metal2 and Metal3 held back at global route, the detailed router now gets the hub's congestion instead, and this run is not expected to reach a clean route in a usable time. No routed database, extraction or sign-off of the registered-boundary RTL exists.

Where the demand comes from
---------------------------
The half-perimeter wire length of the placed netlists was summed by the unit that drives each net (clock nets left out). From b41e5dd to 34a30de it rose from 7.02 m to 7.68 m, and the crossbar's share from 1.96 m in 24,809 nets to 2.41 m in 30,479 nets, which is 70% of the rise. The crossbar sits in the middle of the hub (half its cells within x 1,005 to 1,820 um and y 631 to 1,220 um), lane 0 lies north of it, lane 1 south and lane 2 east, so its operand and write-back buses and the read words of the north and south macros all cross the same band vertically. In the hottest bin of the map, 71,308 of the 75,163 um2 of cells belong to the crossbar, mostly ``nand2``, ``a221oi`` and ``o21ai`` of its operand multiplexers.

The detailed route of 32262cc shows where that band's demand ended up once global route had more of Metal2 and Metal3 to give::

    Viol/Layer        Via1 Metal2   Via2 Metal3 Metal4 Metal5
    Metal Spacing        0  17044      0    436    675    110
    Short                0  36110      3   7384   3288   1832

Metal2, the pin access layer, held 53,154 of the 66,898 violations.

Placement density and channel caps
----------------------------------
The placer counts soft blockages as fixed area and a capped channel as 85% fixed, so the corridors and the fifteen capped channels take 1.1 mm2 of the 3.40 mm2 of rows from it, and the hub was placed at 0.75. Four placements of HEAD 96c4d66 with the floorplan settings changed tested whether a lower hub density would relieve the band. Overflow is that of five extra global-route iterations on the placed database (``flow/scripts/congestion.tcl`` with five iterations and the layer adjustments named):

=============================================== ========== ======== ======== ========== ==================== ====================
Placement of 96c4d66 with                       Free area  Density  WNS (ns) HPWL (m)   Overflow, 0.10 above Overflow, 0.05 above
=============================================== ========== ======== ======== ========== ==================== ====================
no change (34a30de databases)                   2.399 mm2  0.75     -0.34    6.79       3,779                1,636
channels at 50%, corridors at 50%               2.819 mm2  0.64     -0.74    7.45       7,007
channels at 60%                                 2.784 mm2  0.65     -0.65    7.23       6,597
channels at 60%, target density 0.75            2.784 mm2  0.75     -0.23    6.90                            3,223
channels at 60%, target density 0.70            2.784 mm2  0.70     -0.59    7.19
=============================================== ========== ======== ======== ========== ==================== ====================

Spreading lengthened every net more than it relieved the band, and the cells that moved into the covariance channels added vertical demand over the stack. The routability mode of the placer inflated cells by only 0.7 to 1.9% per iteration in each run and ended with ``GPL-0089`` (target not reached). The floorplan was left as it is.

Reserve on Metal4 and Metal5
----------------------------
In the same global routes the overflow lay mostly on Metal4, while Metal4 and Metal5 were used to about a third over the die. The kit's SRAMs leave Metal4 partly open, and the platform itself holds back 0.05 of every layer. The reserve above Metal3 was therefore tried at 0.10, 0.05 and 0, with Metal3 at 0.45 (five iterations, 3 to 4 threads):

=================== ====== ========= ======== ============ ================
Database            Metal2 Metal4, 5 Overflow Metal4 share Wire length (um)
=================== ====== ========= ======== ============ ================
34a30de, placed     0.60   0.10      3,779    1,730        10,550,656
34a30de, placed     0.60   0.05      1,636    794          10,490,328
34a30de, placed     0.60   0         551      241          10,423,065
34a30de, clock tree 0.60   0.10      5,062                 11,424,765
34a30de, clock tree 0.60   0         971      427          11,229,019
34a30de, clock tree 0.65   0         1,175    568          11,234,073
=================== ====== ========= ======== ============ ================

The routing stage now holds back 0.60 of Metal2, 0.45 of Metal3 and the platform's 0.05 of Metal4 and Metal5 (commit 0e2b6b8). Metal2 keeps the reserve whose loss had moved the band's demand into detailed routing, and the router gets the upper layers' spare capacity for the vertical crossings.
