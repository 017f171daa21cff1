Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through it, and findings R1 to R12 were fixed in it. A second review of the plan found A to C. Every finding has a failing case, and its fix is part of the specification. Testbench runs are named by their plusargs entry.

.. list-table::
   :header-rows: 1
   :widths: 36 8 34 22

   * - Finding
     - Severity
     - Fix
     - Covered by
   * - R1. With slot halves at words 0 and 512, the Gray write pointer jumped from 432 to 512 at every strobe and a front-end reset cleared up to six bits. A core sample during the change could claim words that were never written.
     - serious
     - The buffer is an 864-word ring with halves at words 0 and 432, and its pointer counts in a cyclic Gray code of the ring's length. A front-end reset reaches the core by its own synchronized level, ahead of any pointer value captured after the clear (Clocking specification).
     - ``+test=fe_reset`` (two seeds), front-end resets at random word offsets and at the ring's wrap, and the chip buffer's unit bench
   * - R2. Interleaving all of KAL over 8 shifts needs 3,136 entries of scratch against 1,536 in the factor memories, and the least-squares estimate had no home.
     - serious
     - Only the 8 factorizations are interleaved. Gain and update run one shift at a time, and the estimate is kept in free covariance words (Specification, section Memories).
     - Memory map, engine bench, ``+test=workload``
   * - R3. A core reset left the single release flag unchanged, so the core took up the aborted slot again and the next slot overflowed.
     - serious
     - The core holds a busy level for each half, synchronized back to the front end, and a core reset clears both.
     - ``+test=core_reset`` (two seeds), a core reset at eight points of a slot while chips arrive
   * - R4. An asynchronous reset assertion could move an SRAM address inside its hold window and write a word into the kept midamble sequence or the half being read.
     - serious
     - Each internal reset asserts and releases on a clock edge of its domain, so every path from it is timed.
     - ``+test=reset_min``, both resets at the minimum length; sign-off timing of the reset paths (not yet run on a routed layout)
   * - R5. A core reset during the covariance write-back left prior and posterior entries mixed, and the resulting indefinite innovation covariance sent a negative pivot into the square root.
     - serious
     - A valid bit for each tracked slot is cleared by the core reset, and an invalid slot starts from the commanded prior. The spare cycle of the pivot loop clamps a pivot to the floor and counts it.
     - ``+test=kalman``, core resets inside KAL followed by a slot that must start from the prior; ``+test=cases``, the pivots case with zero and negative pivots
   * - R6. The first macro columns did not fit in the stated die, in the west or under the keep-out.
     - serious
     - Macros are arranged in two rows of two in the north-west, a row of two in the south-west, a west stack of the chip buffer and an east stack below the keep-out, which fits the first outline. The outline is set at RTL freeze from the measured cell area (Floorplan specification).
     - floorplan check in CI, utilization of each placed run
   * - R7. Data and mask inputs of the SRAMs need 1.0 ns of hold, and the delay cells for all SRAM input pins had no place in the cell budget.
     - serious
     - SRAM inputs are launched from registers on the crossbar side, the bit mask is two nets per macro, and the cell budget carries hold cells (Specification, section Write side and hold).
     - hold at the slow and fast corners in sign-off and the hold cell count in the run table: on commit b41e5dd, 1,110 hold cells after the clock tree (85 on SRAM inputs), 567 at global route and 83 in the post-route repair, 1,760 in all against the 2,000 carried, with the flow's hold at the SRAM clock pins 0.1 ns stricter than sign-off's; hold after routing +0.005 ns at the fast corner and +0.107 ns at the slow corner, every hold item passing (run record Routed database of b41e5dd). With the registered unit boundaries the clock tree of commit 34a30de added 1,386 hold cells, 91 of them on SRAM inputs, for hold of +0.103 ns (slow) and +0.049 ns (fast) on placement parasitics; that RTL has not been routed to the end (run record Registered unit boundaries: placement, clock tree and global-route congestion). On the routed database of commit 0a65da5 the clock tree added 2,829 hold cells (102 on SRAM inputs), global route 7 and the post-route stage 112, 2,948 in all, over the 2,000 carried. The clock tree's hold repair started from -1.477 ns at the slow corner over 2,390 endpoints, and its last iterations worked on scan-shift inputs of a lane and of the read registers. Sign-off there reads hold -0.021 ns in ``func`` at the fast corner and -0.653 ns in ``scan`` from ``scan_en``, which the post-route stage now repairs (run record Routed database of 0a65da5). Most of the hold cells of the clock tree stage stood between the crossbar and lane 1, whose clock gate the tree builder had hung at the depth of a leaf, 1.35 ns late. With each gate's branch balanced since commit f8edd3c, the tree of 37b155e's placement adds 1,414 hold cells (75 on SRAM inputs), and its final database holds 2,044 in all, 44 over the 2,000 carried, with every hold item of sign-off passing in both modes (run records Clock gates balanced on the tree, Routed database of ba98894). With the read registers beside their macros and the clock tree stage's hold repair on a global route (trial F), the tree stage adds 1,085 hold cells, 1,175 delay cells stand after global route and the post-route stage adds 110, about 1,285 in all, and every hold item of sign-off passes in both modes (run record Read registers beside their macros). The post-route stage of trial G adds 108 in place of 110, and hold passes there by 0.022 ns at the fast corner in sign-off (run record Timing repair stage on the routed database)
   * - R8. A third back-to-back downlink slot has no tracked state, because the covariance of three tracked slots does not fit in the covariance memories.
     - minor
     - A slot command names tracked slot 0, 1 or none. A slot with none skips KAL and uses its least-squares estimate.
     - ``+test=workload``, three downlink slots in one subframe
   * - R9. A CHOL pivot needs the entry below it written and read back, so the loop is longer than the 14 cycles counted.
     - minor
     - The entry below a CHOL pivot is counted on top of the loop, and the engine bench measures the phase (Specification, section Pivot loop).
     - CHOL cycles of the engine bench, ``FIGURE slot_cycles`` of ``+test=workload``
   * - R10. Read wires from the corner macros to the crossbar are 1.6 to 1.9 mm long, more than the 1.3 mm allowed for.
     - minor
     - The read wire is budgeted at 2 mm within its own cycle, with buffered channels.
     - setup at the slow corner in sign-off: on commit b41e5dd the read wires kept -0.70 ns (``u_tp``, the farthest macro) to 5.9 ns after the clock tree and were not measured apart after routing, and the worst routed misses lie in the crossbar's operand fanout trees to the lanes (run records Repair chains, reset bound and the order of repair at global route, Routed database of b41e5dd). The RTL now registers every read word where its wire ends. After the clock tree of commit 34a30de the read paths kept +2.77 ns (``u_cb3``) to +5.43 ns (``u_fr2``) at the slow corner, on placement parasitics (run record Registered unit boundaries: placement, clock tree and global-route congestion). On the extracted final database of commit 0a65da5 the paths from each macro's read registers keep +3.15 ns (``u_cb3``) to +5.48 ns (``u_cv1``) at the slow corner, and ``u_fr1``'s worst, +1.70 ns, ends at a scan output (run record Routed database of 0a65da5). On trial F the read registers stand beside their macros, so the read wire runs in the next cycle to the crossbar's ``halves`` registers. Their worst placed slack was +1.517 ns in trial E, and the routed slack of those paths was not read apart (run record Read registers beside their macros).
   * - R11. Result back-pressure had no bound, and the next slot's MF would overwrite soft symbols not yet sent.
     - minor
     - The sequencer stalls before KAL of a tracked slot and before MF until the formatter has drained the vector memories. A hold-off longer than the slot's slack ends in whole dropped slots, each reported.
     - ``+test=backpressure``, ``res_ready`` held low for five slot times, and ``+test=held_results``, a hold-off within the slack ahead of a tracked slot
   * - R12. With no full-adder cell in the kit, the lane and pivot unit were planned with too few cells.
     - minor
     - The cell budget carries the sizes after mapping (Specification, section Cell budget).
     - cell count by unit of each synthesis; the size check of the sign-off command holds the synthesized netlist to 1.5 times the planned 30,000 cells and fails (89,018 cells with buffers and ties aside, commit 078e59b), listed as open
   * - A. After a dropped or lost slot, later slots could be processed with the wrong command, because neither commands nor halves carried a slot number.
     - serious
     - Every ``chip_slot`` strobe gets a 4-bit number, dropped and lost slots included, restarting at 0 after a front-end reset. The slot command names its number, the core pairs by number and reports unmatched commands and slots (Interface specification, sections Slot numbers and Slot commands and tracked slots). Because the numbers restart after a front-end reset, commands and slots also carry the front-end reset epoch, as an age of up to two resets, and only those of one epoch pair (Interface specification, section Resets).
     - ``+test=backpressure``, pairing after a dropped slot and after a slot lost to a front-end reset, and ``+test=pairing``, commands across two front-end resets
   * - B. The midamble was never removed from the 15 chips that the last symbol of field 1 and the first symbol of field 2 share with it, which leaves an error floor on those symbols (about 6 dB signal to interference in one worked case).
     - serious
     - A MID phase before MF rebuilds the midamble from the taps and subtracts it from chips 352 to 366 and 496 to 510 (Algorithm specification).
     - reference model and engine bench (MID values bit-exact), ``+test=workload``
   * - C. The block had to refuse a second use of a tracked slot within a subframe but could not tell where a subframe begins.
     - minor
     - The slot command carries a subframe number. A command that names a tracked slot with the same subframe number as the last accepted one for it is refused, and its slot's chips are released unprocessed and reported (Interface specification).
     - ``+test=kalman``, a refused fourth slot; ``+test=cases``, a refused command with track 2
