First routed database and first complete sign-off run
=====================================================

Commit 00ed8dd (the RTL of 1d21b41) was taken from synthesis to GDS with ``make place cts route final gds`` on 8 threads, in 2 h 10 min, and ``signoff run signoff/jd_top.toml --record`` then judged the routed database. The stages and their figures are below, with the three faults that the run found in the flow and the fix of each.

Clock tree
----------

The first clock-tree run repaired setup for 16 minutes and ended at -1.861 ns. Every pass took the same endpoint, a scan enable pin of the front end's chain. ::

    final |   1 |  456 |  88 |  0 |  1 | +0.2% |  -1.861 |  -107.9 |  -3438.1 |  7820 | u_chip_buffer/u_writer/wr_data\[7\]$_DFFE_PP_/SCE

The flow SDC gave ``scan_en`` the command budget at 133 MHz (3.76 ns of input delay), and its tree of about 9,000 scan enable pins cannot meet that. Both sign-off modes hold ``scan_en`` constant, and on the tester it changes only between shift and capture on the 25 MHz scan clock. The flow SDC now bounds its paths by the scan period (commit a2d4b4c), and the next run repaired the real paths. The tree of both clocks stayed within the fanout limit of 8, and the 19 SRAM clock pins were hung on the register tree.

========================= ========== ========== ========== ==========
After the tree            Setup WNS  Setup TNS  Hold slow  Hold fast
========================= ========== ========== ========== ==========
before repair             -1.925     -501.4     -0.638     -0.340
after repair              -0.418     -7.0       +0.122     +0.020
========================= ========== ========== ========== ==========

Hold repair added 1,002 cells, 52 of them on SRAM inputs, against 2,000 planned. The SRAM read wires, from the wrapper's read register to the crossbar's capture register, had these slow-corner slacks on placement parasitics: ``u_tp`` 0.392 ns, the covariance memories 1.449 to 2.697 ns, the vector memories 3.180 and 3.668 ns, the factor memories 5.035 to 5.551 ns and the chip buffer 5.232 to 5.821 ns.

Global route
------------

With the layer reductions of the earlier runs (0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5) global route stopped after 50 iterations (GRT-0116) with 25 overflows, one track each in 24 gcells of the hub, between x 1,120 and 1,340 um and y 1,000 and 1,180 um, where the lanes meet the crossbar. Average use was 46%. The reductions were lowered to 0.60, 0.45, 0.10 and 0.10 (commit 00ed8dd), and global route then finished with no overflow. ::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          319456        174691           54.68%             0 /  0 /  0
    Metal3          537613        319591           59.45%             0 /  0 /  0
    Metal4          818024        254045           31.06%             0 /  0 /  0
    Metal5          896628        296519           33.07%             0 /  0 /  0
    Total          2571721       1044846           40.63%             0 /  0 /  0

On global-route parasitics setup read -3.061 ns. The worst paths were small gates in the crossbar's read multiplexers driving 0.13 to 0.23 pF of routed wire, at slews up to 3.3 ns. ``repair_design`` fixed 74 slew and 56 capacitance misses with 133 buffers, hold repair added 50 cells, and antenna repair placed 519 diodes. The stage ended at -2.756 ns of setup (TNS -209.9 ns) and -0.127 ns of hold at the fast corner. Setup is not repaired at this stage (commit da26e5f), since an earlier full repair here ran for over an hour.

Detailed route and final database
---------------------------------

The router warned that 314 SRAM pins lie off its routing grid (DRT-0418) and reached them all. It ended with no marker after 7 iterations (19,314 markers after the first, 35 in the guide passes, 0 in the stubborn-tile pass), 55 minutes on 8 threads, and two rounds of antenna repair took 34 and then 3 violations to none. The wires total 7.68 m with 851,229 vias. Fill uses no decap cells. Global route and detailed route together took 1 h 45 min.

On the extracted layout the slow corner read -4.937 ns of setup (TNS -1,064 ns, 2,206 endpoints), with the same figure from the project's extraction and from ``signoff``. The worst paths now run from the correlator and the crossbar into the lanes' operand registers, through single gates on routed wires of 0.34 to 0.54 pF. ::

    6    0.35    3.23    2.72    9.03 v u_correlator/_842_/Y (sg13g2_nand2_1)
    2    0.34    4.57    3.55   13.80 v u_crossbar/_24251_/Y (sg13g2_nand3_1)
                                -4.94   slack (VIOLATED)

The cells fill 57.6% of the placement rows (1,771,956 um2 without fill), up from 52.x% when placed, by the clock tree, the repair buffers, the hold cells and the diodes.

The GDS streamed from the final DEF with the kit's cell layouts, 336 cells and no missing layout. ``runs/layout.png`` is this GDS.

Outline for 52%
---------------

The same synthesized netlist was placed on the outline that the Floorplan specification derives from this run's cell area, 2,976 x 1,860 um, in a copy of the repository that changed only the two die sizes in the settings, on 4 threads. All fifteen macros were placed by the script, and the placed cells (1,602,625 um2 before the clock tree) fill 47.0% of its rows. Global route with the layer reductions of 00ed8dd ended with 2 overflows, both in the pin channel of ``u_tp`` at x 475 to 490 um, beside a TopMetal1 strap whose via stacks cut Metal2 to Metal5 there. The earlier reductions left 3. That outline has not been taken past global route.

Own checks on the final layout
------------------------------

The scan shift simulation through all nine chains passed (8 core chains of 1,427 and 1,428 flip-flops, 159 in the front end), the four-state simulation left no control output unknown after reset, and the floorplan check passed, with no routed wire in the keep-out.

Sign-off
--------

``signoff run signoff/jd_top.toml --record -j 8`` took 51 minutes, most of it in DRC. Its verdict was SIGNOFF FAIL, because many pending rows had been written before any routed run and now covered items that passed, which the command counts as a failure of the row. Apart from those rows, the run gave:

============== ======== =====================================================================
Check          Result   Figure or cause
============== ======== =====================================================================
bench          pass     9 runs, slot of 68,500 cycles
coverage       pass     99.4% of lines, 98.5% of branches
mutants        pass     27 of 30 (90%), 16 of 20 in control logic (80%)
gatesim        pass     every run on the synthesized and the final netlist, four starts each
size           pass     92,471 cells at synthesis, 11,582 registers
equiv          pass     final netlist against the synthesized one
rtl            open     275 of 11,941 registers differ from the RTL in the proof, 22 without a partner
structure      pass
crossings      pass     24 crossings of the listed schemes
placement      pass     116,404 instances, 1,771,956 um2 of cells
macros, grid   pass
routing        pass     no router marker, 7.68 m of wire, 851,229 vias
antenna        pass
power          pass     136.7 mW on the workload at 133 MHz (clock network 65.2 mW, SRAMs 11.1 mW)
ir             pass     0.51% (6.2 mV) worst static drop
drc            pass     no marker, main and extra rules; density not checked
lvs            pass     the SRAMs as the kit's black boxes
corners        pass
parasitics     pass
slack          open     setup -4.937 ns at the slow corner (+0.339 ns at typical); hold -0.079 ns fast, -0.067 ns slow, -0.004 ns in scan
clocks         open     clock-pin slew 860.6 ps at typical against 150 ps, at 39 pins
electrical     open     553 slew and 327 capacitance misses at the slow corner
sdc            pass
constrained    pass
exceptions     pass     9 exceptions over 2,042 endpoints
faults         failed   the copies lacked the built files that the faults need; passed on its own afterwards
============== ======== =====================================================================

The clock-pin slew misses lie on the register leaves that the SRAM clock pins were hung on after the tree (worst ``u_fr0/read_q``). The macro pin lengthens the leaf's wire, and the leaf has no buffer of its own toward the macro. The ``rtl`` proof names registers of the pivot unit's sums, the crossbar's ``pivot_slot`` and the formatter's output. Some of them are constant bits that synthesis removed (``u_rsqrt`` ``seed_carry[0]`` is not in the netlist), but ``pivot_slot[4]`` to ``[8]`` are present and still differ, so the cause has not been found. The fault copies omit built files of over 1 MB once the project exceeds 3 GB, so each ``[[fault]]`` now names the files that it needs, and the faults check ran again on its own, where all three faults were caught (a macro moved into the keep-out, the scan enable and the core reset tied off in the final netlist). The figures of this run are in ``runs/signoff.csv``.

Timing repair on the routed database
------------------------------------

The stage ``make eco`` (``flow/scripts/eco_parasitics.tcl``, ``eco_repair.tcl`` and ``eco_report.tcl``) repairs the routed database on its own extracted parasitics, legalizes the new cells and routes again the nets of every new, resized or moved cell. The final stage does not read its result yet. It was run once on the routed database of 00ed8dd, on 4 threads, outside ``make`` in a separate build folder.

Its extraction read the same -4.937 ns as sign-off. ``repair_design`` then fixed 166 slew, 297 capacitance and 15 fanout misses with 117 buffers and 51 resized cells, setup repair resized gates for 200 passes and stopped at -1.998 ns, on the operand register ``gen_lane[1].u_lane/in_scale_n[0]``, whose driver the resizer could not buffer (RSZ-0075), and hold repair added 73 cells. A first version locked every unchanged cell, and detailed placement then found no site for one resized flip-flop (DPL-0036). Legalizing without the locks moved about 6,100 cells besides the 190 new and about 200 resized ones, so 11,029 nets lost their wires. The router's first pass over them ended at 76,686 markers and the second stood at 70,186 at 80% after 1 h 40 min, when the run was stopped. The stage has therefore not produced a database, and ``eco_report.tcl`` has not run. Unlocking only the cells within 20 um of a new or resized one, tried once in another scratch folder and stopped after legalization, still moved or changed 5,659 cells (9,722 nets), so detailed placement moves unlocked cells that overlap nothing. The next version of the stage must place the new cells itself and bound the displacement, so that a few hundred nets are routed again instead of ten thousand. The stage that followed is recorded in the run record Timing repair stage on the routed database.
