Juniata-JD specification
========================

Juniata-JD is the channel tracker and joint detector of a TD-SCDMA handset modem. For every downlink timeslot it stores the received chips, estimates the 16 taps of each of the 8 midamble shifts by least-squares correlation, tracks those taps with a Kalman filter, removes the midamble from the chips that the data fields share with it, builds the banded system matrix from the active codes and the taps, factors it by block Cholesky and detects both data fields by matched filtering and forward and back substitution. Every multiply runs on one engine of complex multiply-accumulate lanes, which read their operands through a crossbar from 15 SRAM macros.

The block is built flat in IHP SG13G2 as ``jd_top``. The first stepping is closed at 133 MHz. The second stepping (``jd_top_eco``) runs the core clock at 138 MHz and is reached from the routed 133 MHz database by timing ECO rounds only.

What is seen at the ports is defined in the Interface specification. The bit-exact rules for entries, rounding and the reciprocal square root are in the Arithmetic specification, and the fixed-point steps of a slot are in the Algorithm specification. Addresses inside the memories are given in the Memory map, the clock crossings in the Clocking specification and the physical design in the Floorplan specification.

Units
-----

The sequencer reads the slot command, runs the phases of the slot in a fixed order and drives the address generators of every memory. Operands leave the memories through the crossbar to the lanes, and the lanes' results return through the crossbar's write-back paths. Pivots go from the lanes to the reciprocal square root unit and back to every lane. The formatter takes the detected entries of both fields and sends them as soft symbols.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Module
     - Function
     - Planned cells
   * - ``jd_lane`` (``LANES`` instances)
     - complex MAC, 16-bit I/Q operands, two 40-bit accumulators, rounding and scaling
     - 6,200 each
   * - ``jd_crossbar``
     - operand crossbar over the read ports and write-back paths
     - 4,500
   * - ``jd_rsqrt``
     - reciprocal square root of pivots
     - 2,000
   * - ``jd_sequencer``
     - slot phases and operand address generators
     - 2,500
   * - ``jd_cmd_decoder``
     - command packets, registers and slot-command queue
     - 1,200
   * - ``jd_chip_buffer``, ``jd_correlator``
     - chip buffer control and midamble correlator
     - 1,000
   * - ``jd_formatter``
     - soft symbols, readback and event words
     - 600
   * - ``jd_sram_1p``, ``jd_sram_2p``, ``jd_clock_gate``, ``jd_sync``, ``jd_reset_sync``
     - wrappers of the kit's SRAMs, clock gates and synchronizers
     - 2,200

The lane count is the parameter ``LANES`` in ``jd_pkg``, and the design is written for 3 lanes. The memory layout and the schedule assume three, so a build with 4 gives wrong soft symbols.

Cell budget
~~~~~~~~~~~

The planned size is the specification's 30,000 standard cells plus the 15 SRAM macros, and the sign-off size check allows the synthesized netlist up to 1.5 times that, 45,000 cells. The design misses it. The kit has no full-adder cell, so a 16 x 16 multiplier maps to about 990 cells. The first estimate gave a lane about 6,200 cells and the block about 32,600 before hold repair. Synthesis of the RTL at freeze, with 3 lanes, gives about 86,000 logic cells, about 2.9 times the planned size. The split by unit at freeze is:

============================== ==========
Unit                           Cells
============================== ==========
Lanes, 3 x 11,400              34,200
Kalman sequencing              16,400
Crossbar                       16,300
Sequencer                      6,700
Command decoder                4,400
Reciprocal square root         2,900
Formatter                      1,700
Wrappers and the rest          about 3,400
Total                          about 86,000
Hold delay cells, at most      2,000
============================== ==========

The lanes carry six 16 x 16 products each, and the crossbar carries the operand pickers and write-back queues of eleven macros, which the first estimate did not price. Three lanes are the fewest that serve back-to-back slots (section Slot budget), so the lane count cannot bring the block below this size, and the function is neither cut nor padded to move it. The sign-off command counts 89,018 cells in the synthesized netlist of commit 078e59b with buffers and ties aside (98,012 in all), 2.0 times its bar of 45,000, so the size check fails and stands in the list of open items.

Slot schedule
-------------

A slot runs as a fixed sequence of phases on the lanes. The table gives the complex multiply-accumulates of a fully loaded slot (16 codes, 8 shifts, both fields) and the planned cycles with 3 lanes.

======= ================================================================ ========= ===============
Phase   Work                                                             MACs      Cycles, 3 lanes
======= ================================================================ ========= ===============
CORR    correlation of 128 midamble chips for 8 shifts x 16 taps          16,384    6,000
KAL     prediction, factor of the innovation covariance (8 shifts         43,200    17,000
        interleaved), then gain and update one shift at a time
MID     midamble removed from chips 352 to 366 and 496 to 510             1,920     640
SYS     combined responses of the codes and the two distinct blocks       12,150    5,000
        of the system matrix
MF      matched filter of both fields                                     21,824    8,000
CHOL    block Cholesky of block rows 1 to 3, 48 pivots                    10,744    5,500
SUB     forward and back substitution of both fields, 22 block rows       34,496    16,000
FMT     soft symbols out, overlapped with the next slot's CORR                      0
\       phase changes, drains and scaling                                           3,000
Total                                                                     140,718   61,140
======= ================================================================ ========= ===============

The MID figure is its bound at full lane use (1,920 / 3). A slot that names no tracked slot skips KAL. The reference model counts the cycles of this schedule, bank conflicts included, and its count replaces the planned column. Bank conflicts and address changes are allowed for by an upper estimate of about 75,600 cycles.

Slot budget
~~~~~~~~~~~

A timeslot is 864 chips at 1.28 Mchip/s, which is 675 us, or 89,775 core cycles at 133 MHz (93,150 at 138 MHz). Back-to-back downlink slots complete one such period apart and the engine works on one slot at a time, so a fully loaded slot must take at most 89,775 cycles from its last chip to its last result word. A longer slot delays the next one, and once both halves of the chip buffer are busy at a strobe the front end drops a slot. The crossing of the write pointer into the core delays every slot alike and does not reduce this budget.

The time of a slot scales about inversely with the lane count:

====== ============== ===================== ==================
Lanes  MAC bound      Planned to upper      Margin at 133 MHz
====== ============== ===================== ==================
2      70,359         91,710 to 113,400     none
3      46,906         61,140 to 75,600      14,175 to 28,635
4      35,180         45,855 to 56,700      33,075 to 43,920
====== ============== ===================== ==================

Two lanes miss the budget even at the planned count, and 3 lanes leave at least 14,175 cycles (16%) of it. Three lanes are therefore the smallest engine that serves back-to-back slots.

The workload run of the testbench prints ``FIGURE slot_cycles`` for the longest fully loaded slot, and the sign-off goal bounds it at 89,775.

The workload run measures 73,956 cycles for its longest fully loaded slot, which names a tracked slot whose valid bit is clear and so starts from ``p0``. The run fails when that slot differs from this figure by more than 35 cycles (0.05%), so that any change of the engine's schedule is seen, and the figure is updated with every change that moves it. The registers that every net between units now starts from, with the two stages added to each lane, cost 1,456 cycles against the 68,500 of commit 1d21b41, most of them in KAL, whose waits on its own results grew by 3 cycles. The limit of four memory halves for each KAL issue (see Memory map, section Operand buses) costs a further 4,000 cycles against the 69,956 measured before it, all of them in KAL. The engine testbench's figure for each phase is given in the Memory map, section Measured cycles.

A fully loaded slot on a tracked slot with a stored prior is the slowest. Sent alone after one from ``p0`` on the same tracked slot, it takes 74,236 to 74,251 cycles (``CYCLES`` 36,419 to 36,563) at 133 and 138 MHz, which leaves 15,524 cycles (17%) of the budget. No run of the testbench holds it to that figure.

The kalman run of the testbench holds the KAL issue to its count, as the workload run holds the schedule. Its case's second slot (8 codes on tracked slot 0) is run once more, alone, from the prior that the first slot left, and ``CYCLES`` must then read 24,157 (48,314 cycles) exactly. That count runs from the slot's start to its header (Interface specification, section Registers), and the slot, run alone, waits there for neither a crossing nor the result port, so a step whose lanes take more cycles than the clash and bus rules of the Memory map (section Kalman working layout) require changes it even where every value stays exact.

Result back-pressure
~~~~~~~~~~~~~~~~~~~~

A fully loaded slot sends 353 result words (a header and 352 data words), so the result port is busy for well under 1% of the slot. The soft symbols have one copy, in the vector memories, and the next slot's KAL phase, for a tracked slot, and its MF phase both overwrite them. The sequencer therefore stalls before each of these phases until the formatter has drained them. A hold-off of ``res_ready`` up to the slot's slack (89,775 cycles less the slot's own cycles) is absorbed. A longer one delays the next slot past its budget, and whole slots are then dropped and reported.

Pivot loop
----------

Every pivot passes through ``jd_rsqrt`` before the entries of its column can be scaled, and both factorizations wait on it. The loop is counted from the cycle in which the pivot's last step is in the lane's input register to the cycle in which its reciprocal square root is in the crossbar's operand register of every lane, the last register before the lanes. It takes 13 cycles, one less than the limit of the plan:

============================================================== ======
Stage                                                          Cycles
============================================================== ======
lane: operand sums and booth digits, products, carry-save
accumulate, resolved sum, round and pivot output register      5
``jd_rsqrt``: input register, floor clamp and normalize, seed
and its square from tables with the error rows, error sum,
Newton step, denormalize and output register                   6
pivot register in the crossbar                                 1
operand register of every lane                                 1
Total                                                          13
============================================================== ======

The pivot leaves the lane from its round stage, ahead of the two scaling stages and the result register, and goes straight to ``jd_rsqrt``, which picks it from the lanes on its own side of the wires. From the input register of one lane to the input register of the next scaled step the loop therefore takes 14 cycles, as before the operand registers were added. The clamp replaces a pivot at or below the floor by the floor and counts the event, so an indefinite matrix never reaches the square root. ``jd_rsqrt`` accepts a pivot in every cycle. The square of the seed comes from a table, so the Newton step needs two multiplies instead of three.

KAL factors the 8 shifts interleaved, so 7 other shifts fill the loop of each. Its gain and update run one shift at a time, and the 16 independent columns of that shift cover the accumulate latency. SUB interleaves the two fields. CHOL has no independent work to interleave. Its next pivot also needs the entry below the current pivot scaled, rounded, written and read back, and that path is 3 cycles longer than before, through the two stages added to the lane and the operand register. The engine testbench measures CHOL at 6,327 cycles for 16 codes, against 6,218 without the operand registers, and the shortest time between the pivots of two columns grew by one cycle, to 38.

Memories
--------

An entry is a complex value of 16-bit I and Q, and a 64-bit word holds two entries, each written alone through the bit mask. The bit mask of each macro is driven from two nets, one per entry.

.. list-table::
   :header-rows: 1
   :widths: 14 26 38 22

   * - Instances
     - Kit cell
     - Contents
     - Peak use
   * - ``u_cb0`` to ``u_cb3``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - chip buffer ring, two slots of 864 chips, two chips a word
     - 864 of 1,024 words
   * - ``u_tp``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - prior and posterior taps of two tracked slots
     - 512 of 512 entries
   * - ``u_cv0`` to ``u_cv4``
     - same
     - covariance upper triangles of two tracked slots, and the slot's least-squares estimate
     - 1,152 of 1,280 words
   * - ``u_fr0`` to ``u_fr2``
     - same
     - Kalman factors and gain in KAL, responses and system blocks in SYS and MF, block factor and reciprocal pivots in CHOL and SUB
     - 1,360 of 1,536 entries
   * - ``u_vc0``, ``u_vc1``
     - same
     - least-squares midamble sequence, chips rebuilt by MID, matched-filter vectors overwritten in place by the substitutions
     - 862 of 1,024 entries

The peak figures are derived as follows:

* Chip buffer: a slot of 864 chips packs into 432 words, and two slots take 864 words.
* Taps: 2 tracked slots x 8 shifts x 16 taps is 256 entries, prior and posterior each.
* Covariance: the upper triangle of a 16 x 16 matrix is 136 entries, so 2 tracked slots x 8 shifts take 2,176 entries (1,088 words). The least-squares estimate adds 128 entries (64 words). A third tracked slot would need 1,632 words for the covariance alone, which is why two are kept.
* Factor memories in KAL: 8 factors of 136 entries and one 256-entry gain, 1,344 entries.
* Factor memories in CHOL and SUB: the three diagonal factors (3 x 136), the two off-diagonal blocks (2 x 256), 48 reciprocal pivots and the two system blocks still needed by SUB (136 + 256), 1,360 entries.
* Vector memories: 128 sequence entries, the 30 chips rebuilt by MID and 2 fields x 22 symbols x 16 codes, 862 entries.

Read path
~~~~~~~~~

At the slow corner the kit's 256x64 macro gives read data 5.2 ns after its clock with a short load, which is 69% of the 7.518 ns period. Every read port is therefore registered in its wrapper beside the macro with no logic between, and the wire from the wrapper to the crossbar gets the next cycle. A read takes 4 cycles from the address register to the crossbar's operand register of a lane: the macro samples the address, the wrapper registers the data, the crossbar registers every read word where its wire ends, and the crossbar picks the lane's operand into a register. The wire from that register to the lane's input register has a cycle of its own.

============================================== ========= =========
Read data to the wrapper register              133 MHz   138 MHz
============================================== ========= =========
Period                                         7.518 ns  7.246 ns
Setup uncertainty, 3% of the period            0.226 ns  0.217 ns
Access with the 5% late derate (5.2 ns)        5.460 ns  5.460 ns
Left for the wire and the register's setup     1.832 ns  1.569 ns
============================================== ========= =========

The 5.2 ns applies only to the short load of the register beside the macro, which is a second reason to place it there. The farthest read wire from a wrapper to the crossbar is about 2 mm and is buffered within its own cycle.

Write side and hold
~~~~~~~~~~~~~~~~~~~

At the slow corner the macros need 0.85 ns of hold on the address and enables and 1.0 ns on data and mask (up to 1.22 ns at the slowest clock slew). A flip-flop beside the pin gives about 0.33 ns and one delay cell about 0.62 ns, so an address or enable pin would need one delay cell and a data or mask pin two. The input pins are:

=================================== =================== =============
Macro ports                         Address and enables Data and mask
=================================== =================== =============
11 x 256x64                         121                 1,408
4 x 256x32, port A                  44                  256
4 x 256x32, port B                  44
Total                               209                 1,664
=================================== =================== =============

Fed from nearby flip-flops, the 1,873 pins would take about 3,540 delay cells. The macro inputs are therefore launched from registers on the crossbar side, so the wire covers most of the hold, and the budget carries 2,000 delay cells for the rest. The count after repair is recorded in the run table for every routed run.

``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST pins are tied off.

Clocks, resets and modes
------------------------

============ =================================================================================
Clock        Drives
============ =================================================================================
``core_clk`` everything except the front end
``fe_clk``   chip input registers, chip packer, write ports of the chip buffer, write pointer and
             the front-end stages of the synchronizers
============ =================================================================================

``fe_clk`` runs at eight times the chip rate. The frequencies and periods of both clocks in each mode and stepping are given in the Integration notes, section Clocks and resets.

The two clocks are asynchronous, and the chip buffer is the only data crossing. Its write pointer, busy levels and reset level cross through synchronizers, as described in the Clocking specification. Each domain has its own reset, ``core_rst_n`` or ``fe_rst_n``, and each reset asserts and releases on a clock edge of its domain, because an asynchronous assertion could cut an SRAM access inside its setup and hold window. The effect of each reset and its minimum length are given in the Interface specification, section Resets.

The block has two modes:

* ``func``, with ``scan_en`` and ``test_mode`` at 0.
* ``scan``, with ``test_mode`` held at 1 and both clocks shifting the chains at 25 MHz. ``test_mode`` makes each internal reset follow its port, bypassing the reset synchronizers, and holds every SRAM disabled. ``scan_en`` is 1 while the chains shift. It is timed in this mode as an input of both clocks, with half the scan period as input delay, so that its tree to about 11,600 scan flip-flops and every clock gate is checked at the shift frequency.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop. The chains are stitched by placement after global placement, 8 in the core domain and 1 in the front end, and no chain ends on the first stage of a synchronizer. The chains connect to ``scan_in`` and ``scan_out`` as given in the Integration notes, section Scan.

Clock gates are instantiated through ``jd_clock_gate``, one for each lane, each SRAM wrapper's read register and each unit that is idle for whole phases. Each is an ``sg13g2_slgcp_1`` whose test enable is ``scan_en``, so the gated flip-flops shift in ``scan`` mode.

ECO stepping
------------

The second stepping moves the core clock to 138 MHz to take its harmonics off a receive channel that the band E variant adds. The first stepping ships at 133 MHz, so both databases are delivered.

The slot's work in cycles does not change, so the slot budget grows by 3,375 cycles (section Slot budget). The SRAM access takes 72% of the shorter period, and the margin left on the read path is given in section Read path. The port budgets keep their share of the period, and ``fe_clk`` is unchanged.

Function, clock tree, macros, pins and outline are frozen. An ECO round may only resize cells and add buffers. It may move at most 2% of the instances (about 2,300 of the 116,404 instances that the sign-off placement check counted in the routed database of commit 00ed8dd) and add at most 3% to the cell area. Every round is proved equivalent to the frozen RTL and signed off again with the same limits under ``signoff/jd_top_eco.toml``, and its WNS, TNS and changed instances are recorded in the run table. The base database is closed without margin given away, and placement leaves room for the buffers that the rounds add.

ECO rounds: not yet run.
