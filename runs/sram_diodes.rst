Diodes at the SRAM inputs (trial K)
===================================

A stricter copy of the kit's antenna deck, run on the final GDS of both steppings at dff6e4e (trial J and its round 2), read three SRAM address nets over the limit of 200::

    u_chip_buffer/u_cb2/u_mem/A_ADDR[4] (net u_chip_buffer/net53566): 263 on Metal3
    u_chip_buffer/u_cb1/u_mem/A_ADDR[5] (net u_chip_buffer/net53555): 235 on Metal4
    u_chip_buffer/u_cb2/u_mem/A_ADDR[5] (net u_chip_buffer/net53568): 221 on Metal3

The sign-off tool's antenna check and the flow's ``check_antennas`` passed these nets, and so does the kit's own deck. The SRAM views give each input only a partial metal area and a gate area on Metal2 (``A_ADDR[4]`` of the two-port macro: 14.7 um2 of metal on 0.20 um2 of gate), so the macro's own wire and gates are seen only in the GDS. The kit's deck also counts a diode or driver as protecting every gate of its net, whichever metal joins them. The stricter copy counts it only from the metal layer that joins it.

Fix
---

The second global-route session (``route_repair.tcl``) now puts an ``sg13g2_antennanp`` in front of the SRAM pins of every net into an SRAM, just outside the macro's halo, after its last timing repair, so that no later buffer splits the diode off the pin. Each net gets one diode per macro. Clock pins and tied pins get none. The post-route stage and the ECO rounds take the diodes off their nets during the repairs like the others, and a diode whose pin a repair has buffered follows the pin onto its new net.

``make check-antenna`` runs the stricter copy on the final GDS, built at run time from the kit's deck (``tests/antenna/run.sh``), and ``make check-eco`` runs it on the 138 MHz GDS. A ratio up to 220 stands, since the copy is stricter than the kit's rule. Any higher ratio, any other antenna marker or a report that can't be read fails it. Its own case, a gate of 0.4 um2 under a 460 um2 Metal1 plate with an n+ diode on the plate, passes. Without the diode it reads 1,150 and fails, which is the configuration's fault ``antenna_diode_cut``.

Trial K
-------

Trial K is the RTL of d4336c7 laid out from synthesis by the flow of b7d9867 with ``make gds`` on 8 threads. Placement, the clock tree and the global route up to the diodes repeat trial J's figures exactly (``grt slow: setup wns 0.108``, ``cts fast: hold wns -0.221``). The diode step printed::

    max displacement           59.1 u
    sram diodes 890
    [INFO GRT-0012] Found 14 antenna violations.
    [INFO GRT-0302] Inserted 14 jumpers for 13 nets.

The global route's setup and hold were unchanged by it. Detailed routing took 60 minutes, with two antenna rounds (99 and 3 diodes), and ended with no marker. The post-route stage sized 11 drivers, added 10 buffers for capacitance, 65 hold buffers and 4 ``scan_en`` delay cells, moved no SRAM diode (no repair buffered an SRAM pin), and routed with one antenna round (18 diodes) and no marker.

=========================== ======= ========= ========= ========= =============
Point                       Trial   WNS (ns)  TNS (ns)  Hold (ns) Cell area
=========================== ======= ========= ========= ========= =============
global route                K       +0.108    0         -0.151
global route                J       +0.108    0         -0.151
routed, before the stage    K       +0.010    0         -0.215
routed, before the stage    J       -0.016    -0.016    -0.188
final database              K       +0.010    0         +0.049    1,796,501 um2
final database              J       -0.045    -0.045    +0.039    1,791,597 um2
=========================== ======= ========= ========= ========= =============

Setup is read at the slow corner and hold at the fast corner in ``func``, from the flow's extraction. Utilization of the rows is 52.8%, and the floorplan check passes with the nine chains.

The diode in front of ``u_cv4/u_mem/A_REN`` lengthened a net of 0.20 pF from an ``sg13g2_inv_4``, and the flow's extraction after the post-route stage read its slew at 0.603 ns against the macro pin's 0.595 ns. ``signoff run --only electrical`` on trial K read::

    fail slew/scan/slow_1p08V_125C: 1 pins over; worst u_cv4/u_mem/A_REN 0.6068 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_fr0/rdata[16]$_DFF_P_/Q 300.3 fF (at most 300)

The post-route stage sizes only drivers that already miss a limit on the extraction before it reroutes, and this one passed there. The capacitance miss is of the same kind as trial J's at ``u_fr0/rdata[28]``. Both stand in ``signoff/pending``. Round 1 of the 138 MHz stepping sized the inverter up (run record ECO rounds at 138 MHz, section Rounds on trial K). A margin in the post-route stage's electrical sizing for drivers into SRAM pins was not written.

Sign-off
--------

A complete ``signoff run signoff/jd_top.toml --record -j 6`` from a clone of b7d9867 on trial K's final database (about 75 minutes, beside the ECO rounds) ended::

    PASS  antenna      1 of 1 items passed, 1302 s
    PASS  lvs          11 of 11 items passed, 1690 s
    OPEN  electrical   15 of 19 items passed, 1811 s
    FAIL  slack        30 of 31 items passed, 1814 s
            fail pending/*: nothing fails under the pending row jd_top:slack: remove the row
    PASS  gatesim      24 of 24 items passed, 3502 s
    PASS  drc          3 of 3 items passed, 4226 s
    PASS  faults       4 of 4 items passed, 296 s
    SIGNOFF FAIL jd_top (not signed off): 27 passed; failed: slack; open: size, electrical; not applicable: frozen, rebuilt, levels, record

Every setup and hold item passed: setup +0.010 ns at the slow corner in ``func``, hold +0.027 ns at the fast corner in both modes. The one failure is trial J's pending setup row, which is now removed. The run renewed ``runs/signoff.csv``. The fault ``antenna_diode_cut`` was caught (``the command exited with 1 and printed 'FAIL antenna'``). Power is 131.0 mW and the IR drop 0.44% on VDD, as on trial J.

``make check-antenna`` (``tests/antenna/run.sh`` on 6 threads, 32 minutes) on trial K's final GDS::

    stands ratio 200.5 on Metal4 against 200, gate (1632.64,1421.76;1632.64,1422.88;1632.77,1422.88;1632.77,1421.76)
    stands ratio 200.4 on Metal4 against 200, gate (1175.69,1089.225;1175.69,1090.345;1175.82,1090.345;1175.82,1089.225)
    stands ratio 200.1 on Metal3 against 200, gate (892.94,1543.045;892.94,1543.465;893.07,1543.465;893.07,1543.045)
    gates over 200: 6, over 220: 0, other markers: 0
    PASS antenna

The six gates are two fingers each of ``u_crossbar/_34632_`` (``sg13g2_a22oi_1``), ``u_crossbar/_21538_`` (``sg13g2_inv_1``) and the hold cell ``u_crossbar/hold52588``, none of them at an SRAM. The 138 MHz stepping's GDS reads the same six. No SRAM address net of the chip buffer is reported. The own scan shift through the nine chains, the four-state simulation after reset and the floorplan check (52.8%) pass on trial K.

=================================== ========================== ==========================
Figure                              trial J                    trial K
=================================== ========================== ==========================
SRAM nets over 200 (stricter deck)  3 (221 to 263)             0
gates over 200, worst               not counted                6, 200.5
setup, sign-off, 7.518 ns           -0.045 ns                  +0.010 ns
hold, sign-off, fast                +0.030 ns                  +0.027 ns
electrical misses, sign-off         1 capacitance              1 slew, 1 capacitance
cell area                           1,791,597 um2              1,796,501 um2
=================================== ========================== ==========================

Trial J's count of three is the stricter deck's run on the final GDS at dff6e4e. That run's list of gates between 200 and 220 was not kept.
