Wire estimates against the extracted layout
===========================================

The repairs ahead of detailed routing time the design on estimated parasitics: Steiner trees at placement and the clock tree, and the global router's guides at global route. Until this change both estimates used the platform's wire figures (``setRC.tcl``), one set for both corners. On the databases of commit 00ed8dd setup read -0.991 ns at placement, -2.756 ns at global route and -4.937 ns on the extracted layout, all at the slow corner, and the worst routed nets carried 0.34 to 0.54 pF where global route had read 0.13 to 0.23 pF. This record compares the three parasitics on the 50 worst nets and on the whole block, and gives the wire figures that now replace the platform's.

The source is the set of stored databases of 00ed8dd (``place.odb``, ``grt.odb``, ``final.odb`` with ``final_slow.spef`` and ``final_fast.spef``), copied to the build folder and only read. ``make correlate`` writes the tables again: ``flow/scripts/correlate_nets.tcl`` times ``final.odb`` with each parasitics in turn and lists the 50 nets with the largest extracted wire capacitance on the 500 worst setup paths, and ``flow/scripts/correlate_stage.tcl`` re-times ``place.odb`` and ``grt.odb``. With ``WIRE_RC`` set to the platform's file they give the figures before the change.

Cause
-----

Global route plans the same wires that the router builds. The guides of the 50 nets total 76.6 mm against 74.0 mm routed, with 59% of the routed length on Metal5 and 28% on Metal4. The difference lies in the capacitance per micron.

* The platform's figures come from a correlation on small designs. Its Metal5 value, 0.086 fF/um, is that of a wire with no neighbour (0.074 to 0.093 fF/um in the extraction rules), and its Metal4 value is 0.166 fF/um. In this block the routed Metal4 and Metal5 run beside other wires. A least-squares fit of the extracted capacitance of all 113,273 signal nets over their routed length per layer gives 0.159, 0.163, 0.186 and 0.192 fF/um on Metal2 to Metal5 at nominal, between the rules' figures for a wire with no neighbour (0.07 to 0.16 fF/um) and for one with a neighbour on the next track (0.17 to 0.22 fF/um). Coupling to other nets is 58% of the extracted wire capacitance of the worst nets, and their grounded part alone is 0.087 fF/um of routed wire, about the platform's Metal5 figure.
* Sign-off scales the extracted capacitance by 1.12 at the slow corner. The estimates used the nominal figure at both corners.
* The platform folds the via resistance into Metal2 and Metal3 (2.54 and 1.54 ohm/um) and gives each via 2 ohm. The extraction uses 0.44 ohm/um on every signal layer and 20 ohm per cut (the fit gives 0.437 to 0.443 ohm/um and 20.0 to 20.1 ohm), so the 50 nets read 25% low in resistance.
* Global route counts each pin-access stub to a gcell centre. Its Metal2 guides are 2.4 times the routed Metal2 length on nets under 20 um and 1.3 to 1.7 times on longer nets, which made short nets read high.

The placement estimate misses a further cause, which no wire figure can correct. The 50 nets have 30.3 mm of Steiner tree and 74.0 mm of routed wire. ``lane_b[29]`` joins two pins 391 um apart in the hub, and global route took it west on Metal5 at y 954 um, up past the west end of ``u_cb1`` at x 64 to 94 um on Metal4, and back east on Metal5 at y 1,143 um, 2.4 mm in all. The router followed the guides. Over every signal net longer than 100 um the routed length exceeds the Steiner length by 15%.

Fix
---

``flow/scripts/wire_rc.tcl`` replaces the platform's file in ``open_stage`` and in the floorplan, and is part of the stage signatures. It sets every figure per corner, scaled by 1.12 for slow and 0.88 for fast as sign-off scales the extraction. The resistances are the kit's (0.44 ohm/um, 20 ohm per via). The capacitances of Metal2 to Metal5 are fits of the extracted capacitance over the guide length per layer, which ``correlate_nets.tcl`` prints:

::

    fit to guides, 2653 nets of the worst paths: 0.1693 0.1742 0.2153 0.2271 fF/um (M2/M3/M4/M5), extracted at the slow corner
    fit to guides, 113273 signal nets: 0.1291 0.1806 0.2059 0.2142 fF/um (M2/M3/M4/M5), extracted at the slow corner

Metal3 to Metal5 take the fit over the nets of the worst paths, which cross the hub, and Metal2 takes the fit over all nets, since its value is set by the pin-access stubs of every net. The all-net fit alone read global-route setup at -4.585 ns (TNS -1,035.5 ns), and the worst-path fit on all four layers read -5.115 ns (TNS -1,764.5 ns), because its Metal2 value loaded every short net.

========== ==================== ==================== ==================== ====================
Layer      Platform C (fF/um)   Platform R (ohm/um)  Nominal C (fF/um)    Slow C (fF/um)
========== ==================== ==================== ==================== ====================
Metal2     0.169                2.54                 0.115                0.129
Metal3     0.183                1.54                 0.156                0.175
Metal4     0.166                0.63                 0.192                0.215
Metal5     0.086                0.68                 0.203                0.227
========== ==================== ==================== ==================== ====================

The placement and clock-tree estimates take one figure for all layers, per micron of Steiner tree. For signals it is the extracted capacitance and resistance of the nets over 100 um, vias and the 15% of extra length included: 0.212 fF/um and 1.86 ohm/um at nominal, against the platform's 0.173 fF/um and 2.07 ohm/um. For clocks it is that of all clock nets, 0.169 fF/um and 2.56 ohm/um, against 0.145 and 2.49.

Results
-------

Setup at the slow corner and hold at the fast corner, before (platform figures) and after (``wire_rc.tcl``), in ns:

================================ ============ ============ =========== ============ ============
Database, parasitics             Setup WNS    Setup TNS    Setup WNS   Setup TNS    Hold WNS
                                 before       before       after       after        before, after
================================ ============ ============ =========== ============ ============
``place.odb``, placement         -0.991       -331.0       -2.864      -3,372.8     -0.161, -0.153
``grt.odb``, global route        -2.756       -209.8       -4.937      -1,284.4     -0.127, -0.060
``final.odb``, placement         -0.542       -12.8        -2.852      -2,001.8     -0.057, -0.031
``final.odb``, global route      -2.756       -209.8       -4.937      -1,284.1     -0.127, -0.060
``final.odb``, extracted         -4.937       -1,064.0     -4.937      -1,064.0     -0.079
================================ ============ ============ =========== ============ ============

``place.odb`` is timed with ideal clocks and holds the netlist from before the clock-tree repair. Global route now reads the worst path as the extraction does, through the same cells. ::

     6    0.323    3.003    2.531    9.097 v u_correlator/_842_/Y (sg13g2_nand2_1)
     2    0.357    4.817    3.674   13.985 v u_crossbar/_24251_/Y (sg13g2_nand3_1)
                                   -4.937   slack (VIOLATED)

The extraction gave these two nets 0.35 and 0.34 pF. Global-route TNS is 21% pessimistic, because the hub's figures on Metal3 to Metal5 are applied to every net. On the 50 nets, at the slow corner:

=========================== ============ ============ ============
Sum over the 50 nets        Placement    Global route Extracted
=========================== ============ ============ ============
capacitance before (pF)     5.25         9.23         16.94
capacitance after (pF)      7.20         16.49        16.94
resistance before (kohm)                 68.5         91.4
resistance after (kohm)                  89.0         91.4
wire delay before (ns)      2.90         3.29         7.12
wire delay after (ns)       3.59         6.74         7.12
=========================== ============ ============ ============

Each net below gives its Steiner and routed length (um) and its wire capacitance in fF at the slow corner. ``build/flow/correlate_nets_*.txt`` also has the HPWL, the guide and routed length of each layer, the via counts, the resistance and the wire delay.

============================================ ======= ======= ======= ======= ======= ======= ======= =======
Net                                          Steiner Routed  Place   Place   GRT     GRT     Extr.   Routed
                                             um      um      before  after   before  after   fF      /Stnr
============================================ ======= ======= ======= ======= ======= ======= ======= =======
``lane_b[29]``                               391     2404    68      93      275     522     540     6.15
``u_crossbar/net23550``                      455     2420    79      108     306     529     512     5.32
``u_crossbar/net23792``                      462     2065    80      110     288     504     502     4.47
``u_crossbar/net23980``                      426     2157    74      101     261     470     483     5.06
``u_crossbar/_14796_``                       635     2070    110     151     258     456     472     3.26
``u_crossbar/net23629``                      409     1875    71      97      264     424     448     4.58
``u_crossbar/_14191_``                       358     1964    62      85      243     435     436     5.49
``u_crossbar/net23908``                      466     1843    81      110     206     411     430     3.95
``u_crossbar/net18872``                      607     1762    105     144     228     387     408     2.90
``u_crossbar/_04327_``                       543     1819    94      129     211     394     404     3.35
``u_crossbar/c_hot[26]``                     372     1851    64      88      224     412     400     4.98
``u_crossbar/_15204_``                       539     1727    93      128     227     414     382     3.20
``u_crossbar/net18873``                      630     1604    109     150     213     360     374     2.55
``u_crossbar/net23488``                      506     1546    88      120     179     344     364     3.06
``u_crossbar/net23527``                      528     1658    91      125     205     361     361     3.14
``u_crossbar/net23979``                      588     1589    102     140     208     340     355     2.70
``u_crossbar/net18869``                      611     1467    106     145     203     325     346     2.40
``u_crossbar/net18870``                      440     1406    76      104     193     314     340     3.20
``u_sequencer/_04569_``                      1432    1442    248     340     130     329     339     1.01
``u_crossbar/_03470_``                       1403    1404    243     333     122     318     335     1.00
``lane_init[32]``                            340     1499    59      81      197     352     333     4.41
``chip_entry[0]``                            612     1414    106     145     170     306     330     2.31
``u_crossbar/net23464``                      454     1715    78      108     204     397     329     3.78
``lane_a[25]``                               490     1421    85      116     187     328     328     2.90
``lane_b[26]``                               505     1432    87      120     189     312     323     2.84
``u_crossbar/net23507``                      417     1352    72      99      185     323     314     3.24
``u_crossbar/net23856``                      433     1384    75      103     162     307     310     3.20
``net27132``                                 1298    1372    225     308     136     309     306     1.06
``u_crossbar/net23484``                      452     1233    78      107     146     261     301     2.73
``chip_entry[2]``                            588     1326    102     140     157     298     299     2.26
``u_crossbar/_16227_``                       448     1250    78      106     186     295     297     2.79
``u_crossbar/_16630_``                       599     1287    104     142     188     263     294     2.15
``lane_init[45]``                            264     1330    46      63      145     290     294     5.04
``u_crossbar/_17224_``                       424     1162    73      101     148     262     290     2.74
``u_crossbar/net16058``                      630     1339    109     150     135     299     289     2.13
``u_crossbar/_15684_``                       468     1206    81      111     163     253     286     2.58
``seq_event_valid``                          1025    1095    177     243     103     245     286     1.07
``u_crossbar/net15933``                      579     1274    100     138     148     279     283     2.20
``u_crossbar/_01128_``                       773     1298    134     184     186     282     280     1.68
``u_sequencer/net15827``                     1089    1109    188     258     107     244     278     1.02
``u_crossbar/net23504``                      632     1216    109     150     172     256     276     1.92
``u_crossbar/_02243_``                       605     1157    105     144     169     262     272     1.91
``u_sequencer/net15819``                     1081    1087    187     257     99      244     270     1.01
``u_crossbar/net15708``                      525     1143    91      125     174     251     269     2.18
``gen_lane[2].u_lane/round_value[20]``       847     1183    147     201     147     260     268     1.40
``chip_entry[1]``                            635     1109    110     151     159     248     267     1.75
``u_crossbar/_03640_``                       843     1265    146     200     207     263     265     1.50
``lane_b[86]``                               642     1159    111     152     144     248     259     1.81
``u_crossbar/c_hot[36]``                     367     1065    64      87      144     256     258     2.90
``u_crossbar/net23466``                      465     1073    80      110     126     242     256     2.31
============================================ ======= ======= ======= ======= ======= ======= ======= =======

Maximum wire length
-------------------

A buffer pays on a wire once one wire is slower than two halves and a buffer between them. With a driver of output resistance R, intrinsic delay d and input capacitance C, and a wire of r and c per micron, that length is L = sqrt(4 (d + R C) / (0.76 r c)), where 0.38 r c L squared is the delay of a distributed wire. For ``sg13g2_buf_4`` at the slow corner the Liberty gives R = 1.09 kohm, d = 0.21 ns and C = 3.5 fF, and the placement figures give r = 1.86 ohm/um and c = 0.237 fF/um, so L is 1,600 um. ``sg13g2_buf_16`` has a smaller intrinsic delay, and the resizer's own search over the buffers and both corners, with the same figures, gives the least length, 1,322 um, for it. A limit below that only adds delay, and the resizer warns of it (RSZ-0065). ``repair_design -max_wire_length 1350`` therefore buffers every driver whose Steiner wire runs longer than 1,350 um, about 1.55 mm of routed wire. The flow does not set it yet.

Not checked
-----------

The flow has not run with the new figures, so the clock tree, the repairs and the routed result that they give are not known. The clock tree now reads 0.25 to 0.29 ns more insertion delay at global route than extracted (3.52 against 3.23 ns at the worst path's launch register), while the skew on that path differs by 0.04 ns. Hold was compared only at the fast corner, and the fast figures rest on the 0.88 scale alone. The fits come from one floorplan and one global route with 7.2 um gcells, and the Metal2 figure depends on both. The placement estimate still misses the hub's detours, 2.1 ns of setup on the final netlist. The coupling share was counted from the nominal SPEF on 49 of the 50 nets, one name not having been matched.

After the global-route repair (trial F)
---------------------------------------

On the read-register layout of d46b838 (run record Read registers beside their macros), global route ended its repair at +0.049 ns and the routed layout extracted before the post-route stage at -0.762 ns, a gap of 0.81 ns. ``correlate_nets.tcl`` was run on copies of that layout's files, with ``route.odb`` as the final database and the extraction of the post-route stage as its parasitics (``eco_before_slow.spef``, ``eco_before_fast.spef``), once with ``wire_rc.tcl`` and once with the Metal2 to Metal5 capacitances set to the new worst-path fit (0.166, 0.180, 0.180 and 0.230 fF/um at nominal). Both re-time the same routed netlist and the same guides::

    extracted  slow setup wns  -0.762 tns      -7.1, fast hold wns  -0.013 tns   -0.020
    global     slow setup wns   0.049 tns       0.0, fast hold wns   0.040 tns    0.000   (wire_rc.tcl)
    global     slow setup wns  -0.482 tns     -79.6, fast hold wns   0.038 tns    0.000   (worst-path fit)
    placement  slow setup wns  -0.850 tns     -45.0, fast hold wns  -0.300 tns  -55.819

    fit to guides, 303 nets of the worst paths: 0.1859 0.2017 0.2019 0.2576 fF/um (M2/M3/M4/M5), extracted at the slow corner
    fit to guides, 107570 signal nets: 0.1453 0.1802 0.2081 0.2098 fF/um (M2/M3/M4/M5), extracted at the slow corner

The guides still match the routed wires layer by layer. The worst net, the crossbar's ``lane_c_value[61]``, has 7, 0, 122 and 331 um of guide on Metal2 to Metal5 against 1, 2, 124 and 336 um routed, and reads 102.6 fF at global route against 124.3 fF extracted. Across the 50 nets the extracted capacitance is 10 to 25% above the global-route figure on nets of the same length, because the nets of the worst paths run through the hub, where the tracks beside them are full. The global-route repair brings every path to zero on its own estimate, so the paths that come out worst after extraction are the ones whose nets it read lightest. Their drivers are often ``sg13g2_nand4_1`` cells, which the kit has in one size only, so the post-route stage cannot size them and adds no buffers.

The worst-path fit puts global route within 0.28 ns of the extraction, inside the 0.3 ns asked for, but it was fitted on this layout, so that figure is not a prediction, and it reads the total ten times high, since it loads every net with the hub's coupling. It has not been used in a run. The next run should take it in the global-route stage only, or keep ``wire_rc.tcl`` and repair to a setup margin equal to the gap, and compare the cells added and the routed result.
