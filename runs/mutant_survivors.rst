Mutant survivors of 37b155e
===========================

``signoff run signoff/jd_top.toml`` on the RTL of 37b155e passed the mutants check with six of its drawn mutants surviving::

    survivor 11 (all): rtl/jd_reset_sync.sv:24: u_chip_buffer.u_cb0.test_mode stuck at 0 as the condition of 'test_mode ? rst_n_in : rst_n_synced[k]', in the logic of u_core_reset_sync.rst_n_out
    survivor 12 (all): rtl/jd_correlator.sv:20: 'op_valid && op_ready' stuck at 1 in 'op_valid && op_ready && op_chip_rd', in the logic of u_correlator.cb_rd_req
    survivor 15 (all): rtl/jd_kalman.sv:1127: the value after 'return second.mem < 4'(SHARED_MEMS);' stuck at 1 in 'if (second.cov) begin', in the logic of u_sequencer.u_kalman.final_clash
    survivor 94 (control): rtl/jd_chip_writer.sv:87: '~abort' stuck at 1 in 'strobe & ~abort', in the logic of u_chip_buffer.u_writer.drop
    survivor 102 (control): rtl/jd_sequencer.sv:1274: the case match for 'if (gen_group_end) begin' inverted, in the logic of u_sequencer.term
    survivor 109 (control): rtl/jd_lane.sv:605: 'in_valid | pre_valid' inverted in 'in_valid | pre_valid | tree_valid', in the logic of gen_lane[1].u_lane.busy

The check simulates each mutant in a flat netlist of the RTL as Yosys reads it, with the assertions removed, so only what a bench run sees at the ports can catch one. A checker bound to a module of the design has nothing to bind to there, and the bench does not look inside the design. Each survivor was therefore followed in the RTL to the ports. Where it reaches them a test was written, and the mutant was applied by hand in a scratch copy of the RTL to see the test fail. Where it does not, the reason is given below. A probe in another scratch copy counted, over all nine bench runs, the cycles in which each mutant's change is active. Neither copy is kept.

======== =========================================================== ====================================================
Survivor Change                                                      Outcome
======== =========================================================== ====================================================
15       KAL reports a clash where the rules have none               caught by the kalman run's exact count of ``CYCLES``
11       test mode leaves the correlator's reset on the synchronizer no effect beyond the request register
12       a chip read in every cycle that an operation waits          extra reads of a word already being read
94       a short slot's successor dropped when its half is busy      the half being written is never busy
102      ``term`` cleared at the group ends of SYSB                  SYSB never reads ``term``
109      lane 1's clock gate shut on a step in its first stages      the step resumes before the next one arrives
======== =========================================================== ====================================================

KAL clash (15)
--------------

The mutant changes one call of the early clash check in ``jd_kalman``, for operand ``a`` of lane 0 against operand ``b`` of lane 1. When the first is a covariance read and the second is read from a factor or vector memory, the check reports a clash, where the rule of the Memory map (section Kalman working layout) has none, because the two reads lie in different macros and only one of them is in ``u_tp`` and ``u_cv0`` to ``u_cv4``. Lane 1 is then issued in a later cycle, and every value stays exact. A slot that starts from ``p0`` never forms such a step, so the workload keeps its 73,956 cycles, but a slot from a valid prior does. With the mutant applied, slots 1 and 2 of the kalman case take 86,058 and 86,128 cycles from their last chip to their last result word, against 86,046 and 86,104.

The kalman run already runs its case's second slot once more, alone on the engine, from the prior that the first slot left. It now reads ``CYCLES`` after that slot and requires 48,314 cycles exactly, the figure that the specification now gives (section Slot budget). No crossing or result hold-off enters that count, and seeds 2 and 5 both give 48,314. With the mutant applied by hand in the one call, and without the RTL's assertion ``early_clash_exact``, which the check removes as well, the run fails::

    NOTE 3490942.0 ns: tracked slot from a valid prior: 48326 cycles
    ERROR 3490942.0 ns: tracked slot from a valid prior takes 48326 cycles, expected 48314
    BENCH FAIL 1 errors

On the RTL the run passes with 48,314 cycles. Every other run gives the same results as before, and the workload still measures 73,956 cycles.

Correlator's reset in test mode (11)
------------------------------------

In test mode the mutant leaves the reset copy of ``u_correlator`` on the reset synchronizer, so that unit enters and leaves a core reset two edges after every other unit. The copy resets only the chip-buffer read request ``cb_rd_req``. At the first edge of a core reset the correlator can still raise a request for an operation taken at that edge, which the sequencer and crossbar, already in reset, drop. The request reaches ``jd_sram_2p``, where ``test_mode`` holds the macro's ``B_MEN`` low and the read register is in reset from the same edge, so neither the macro nor any other register changes. At the end of the reset the request is held low for two more edges, when no chip read can be issued, because after a core reset the sequencer waits for a complete slot and the tracking of the front end resumes only 4 cycles after the reset ends. With a reset of the specified length nothing but the request register changes, so no port and no later read can see the mutant. The probe found no chip read taken at an edge with ``core_rst_n`` low in test mode in any run.

Read request without the ready term (12)
----------------------------------------

The mutant raises a chip-buffer read in every cycle in which a chip-reading operation waits for ``op_ready``, at the address that the waiting operation holds. The operation still issues its own read in the cycle in which the crossbar takes it, and its chip is used, or caught for a word that waits in the skid register, four cycles later. An extra read reaches ``chip_entry`` at least one cycle after that, so it replaces no chip in use, and it returns the word that the operation reads anyway. That word lies in a complete half, which the front end does not write while it is busy (Clocking specification, section Busy levels), and port B of the chip-buffer macros serves only the correlator, so no arbitration changes either. Only the number of macro reads grows, by the 15 to 1,755 waiting cycles that the probe counted in each run. The check sets aside a mutant whose only change is reads that no output uses, but its analysis did not finish on this design.

Slot drop after a short slot (94)
---------------------------------

With the mutant, a ``chip_slot`` that ends a short slot also drops the new slot when the front end sees the busy level of the half being written. That level is never high while a half is written. The front end starts a slot in a half only when the half's busy level is low at its strobe. The core raises a half's level only when the pointer passes the half's last word (code 511 to 512, or 943 to 80), which follows the 864th chip, after which the slot is no longer being received and no strobe can end it. A level raised before the strobe reaches the front end before any strobe can claim that half again, even directly after a front-end reset (Clocking specification, section Busy levels). A core reset only clears the levels, and a front-end reset ends the reception. The added term is therefore false whenever a short slot ends, and only a busy level that the specification excludes could show the mutant. The probe counted 15 short-slot strobes (2 in each front-end reset run and 11 in the minimum-length reset run), none into a busy half.

Slot-operation counter in SYSB (102)
------------------------------------

The mutant inverts the match of ``PH_MF`` in the case statement that advances ``term`` with each issued operation. Every phase but MF then takes the arm of MF, which clears ``term`` at a group end and counts it otherwise, and MF takes the default arm, which does the same. The arms of CORR, MID, SYSC, SYST0, SYST1, CHOL and SUB already behave so, and only SYSB differs, whose arm counts ``term`` without clearing it. SYSB counts its steps in ``tap_index`` and ``group2`` and reads neither ``term`` nor its copy ``draft_term``, and the drain after SYSB clears ``term`` before SYSC starts. No register that is read ever differs. The probe counted 220 to 880 SYSB group ends in each run.

Lane 1's clock gate (109)
-------------------------

The enable of a lane's clock gate is ``lane_enable`` from the crossbar, the lane's ``step_valid`` or its own busy term. The mutant makes lane 1's busy term true while the lane is empty, which only keeps its clock running, and false while the lane's only work is a step in its input or product stage. ``lane_enable`` is high from the cycle after an operation is taken until its controls leave the crossbar, and while any result is owed or a pivot is in flight. So the gate can shut on a step only one or two cycles after that step left the crossbar, when the step is not the last of its dot product. The step then waits in its stage and moves on at the first edge with ``lane_enable`` high again, one cycle after the next operation is taken and four cycles before that operation's step reaches the lane. The accumulator takes the same terms in the same order, and no result, pivot or write-back moves. The probe counted such cycles in the workload (6), kalman (28) and front-end reset runs (2 each), and all nine runs pass with the mutant. An assertion on the gate's enable would see it, but not in this check.

Run
---

``signoff run signoff/jd_top.toml --only lock,design,bench,coverage,mutants -j 4`` on cf6b6cf, with the kalman run's check in, drew the same mutants and gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        13 of 13 items passed, 226 s
    PASS  coverage     3 of 3 items passed, 232 s
    PASS  mutants      2 of 2 items passed, 701 s

====================== =============================== ===============================
Figure                 c9f1fa1 (RTL of 37b155e)        cf6b6cf
====================== =============================== ===============================
all mutants caught     27 of 30, one proved equivalent 28 of 30, one proved equivalent
control mutants caught 17 of 20, one set aside         17 of 20, one set aside
survivors              11, 12, 15, 94, 102, 109        11, 12, 94, 102, 109
workload slot          73,956 cycles                   73,956 cycles
====================== =============================== ===============================

The first column is ``signoff run --only mutants`` on the commit before the change. Coverage on cf6b6cf reaches 99.37% of lines and 98.48% of branches. The check's own run of mutant 15 fails the kalman run with the same line as the mutant applied by hand::

    ERROR 3490942.0 ns: tracked slot from a valid prior takes 48326 cycles, expected 48314

Not run on cf6b6cf: gate-level simulation of the new check on the synthesized and final netlists, and every check after the RTL. The five remaining survivors have no test, for the reasons above, and the arguments are readings of the RTL, not proofs.

Mutant survivors of 497b05e
===========================

The mutants check on the RTL of 497b05e drew the same mutants as before and left two new survivors::

    survivor 0: rtl/jd_kalman.sv:1170: '!first.read || !second.read' stuck at 1 (inside function early_same_half), in the logic of u_sequencer.u_kalman.read_same
    survivor 7: rtl/jd_pkg.sv:60: 'age != 2'd2' stuck at 1 (function epoch_aged), in the logic of u_sequencer.chip_epoch

Both were applied by hand in scratch copies of the RTL, the first without the crowding assertion of ``jd_kalman``, and the bench of ``tb/run.sh`` was built on each copy. A probe in a third copy counted, in every run, the KAL steps in which each call of ``early_same_half`` finds a shared half and the steps in which dropping that share changes a crowding verdict. No copy is kept.

======== ============================================================ ==============================================
Survivor Change                                                       Outcome
======== ============================================================ ==============================================
0        one pair of KAL reads counted as two halves where they share no verdict of ``final_crowded`` changes
7        a half taken at age 2 at an epoch advance reads 3, then 0    caught by a new part of the pairing run
======== ============================================================ ==============================================

Shared halves in KAL (0)
------------------------

``read_same`` is formed by 36 calls of ``early_same_half``, one for each pair of the nine reads of a KAL step, and the check mutates one of them. All 36 mutated together fail the workload run (82,857 cycles) and the kalman run (57,152 cycles). Each call was then mutated alone:

============================== ======================== ==========================
Pair of reads                  Workload ``slot_cycles`` Kalman run ``CYCLES`` x 2
============================== ======================== ==========================
RTL                            73,956                   48,314
``a`` of lanes 0 and 1         78,081                   52,438
``b`` of lanes 0 and 1         77,475                   51,760
third operand of lanes 0 and 1 73,951                   48,250
``a`` of lanes 0 and 2         74,196                   48,554
``a`` of lanes 1 and 2         74,208                   48,566
``b`` of lanes 0 and 2         73,957                   48,312
``b`` of lanes 1 and 2         74,202                   48,548
third operand of lanes 0 and 2 73,957                   48,312
third operand of lanes 1 and 2 73,974                   48,320
any of the other 27 pairs      73,956                   48,314
============================== ======================== ==========================

The nine calls that compare one operand of two lanes all fail the kalman run, and four of them pass the workload run's margin of 35 cycles, so only the exact count catches them. The survivor is therefore one of the other 27 calls, which change no figure of any run.

Of those 27, 22 never find a shared half in any run. The other five do: ``a`` and ``b`` of one lane read the same half in 5,400 steps of each lane, and ``a`` of lane 0 with ``b`` of lane 2, or ``b`` of lane 0 with ``a`` of lane 2, in 1,800 steps. In none of these steps does counting the pair apart bring a set of lanes above the four buses, so ``final_crowded`` keeps its value in every step, and the mutated call feeds nothing else.

These counts hold for every slot, because the steps of KAL and their reads are a fixed program. It depends only on whether the prior is ``p0`` or a stored one, and the runs include both (the workload's tracked slots start from ``p0``, the kalman run's second slot from a stored prior). The tracked slot only moves the covariance block and the tap words, and a shared half needs equal words and entries, which is the same for both blocks. The order in which the lanes are taken, the stalls and the data do not change which reads a step holds. No input can therefore make the mutant change a verdict, and no port or later read can see it. The check could not prove this in its time limit, since it needs the whole KAL program.

Taken half's age (7)
--------------------

``chip_epoch`` is loaded by two calls of ``epoch_aged``. While the sequencer is idle it follows the age of the pending half (``chip_slot_epoch``), and from pairing on it ages by itself. The check mutated the first call only. A half of age 2 that is taken in the cycle of an epoch advance then reads 3 in pairing, and the next advance, through the unchanged second call, takes it to 0. Ages 2 and 3 compare alike, so the mutant shows only when such a half is still in pairing at the next front-end reset and a command of age 0 with its number is then compared with it. Pairing lasts that long only while it waits for a ``SLOT`` whose header has been taken and whose last words have not arrived.

The part of the pairing run (one of the epoch cases) that holds a taken half across four front-end resets sends all but the last word of a ``SLOT`` for slot 0, then the chips of slot 0, so the half waits in pairing. Four front-end resets follow, the first two of which take the half to age 2 and the last two would wrap it. The last word of the stale ``SLOT`` and a new ``SLOT`` for slot 0 are then sent together, so that the pairing sees one command arriving after the other. The stale command has age 2 and is discarded, and the half, still at age 2, must be released with an unmatched event (Interface specification, section Resets). The new command then pairs with the next slot 0. That half is taken at age 0 and aged by the second call alone, so this part catches the mutant only when both calls are mutated::

    ERROR 2287618.4 ns: unexpected slot packet, header 110c0000
    ERROR 2361174.5 ns: 1 expected results missing after 20000 cycles
    BENCH FAIL 9 errors

A last part of the epoch cases now takes the half at age 2 in the cycle of an advance. ``res_ready`` is held low while four readbacks fill the formatter's output queue and two slots without a command leave unmatched events, the first in the formatter's input register and the second on the sequencer's own event output. The sequencer cannot leave idle while that word waits, so the next complete half stays pending. Each of eight tries then sends all but the last word of a ``SLOT``, and the chips of a slot, which two front-end resets take to age 2. At a third reset ``res_ready`` is raised for one cycle, which lets one word out and frees the sequencer's event, so the sequencer takes the half a fixed number of cycles later. The advance reaches the core through the fe_clk reset synchronizer and the core synchronizer, so the tries raise ``res_ready`` 7 to 14 core cycles after the fe_clk edge that follows the fall of ``fe_rst_n``, one offset per try. A fourth reset passes while the half waits for the held ``SLOT``. Its last word and a new ``SLOT`` with the half's number follow, the stale one is discarded, and the half must be released with an unmatched event, whose word again holds the sequencer in idle for the next try. Once ``res_ready`` is released, the last new ``SLOT`` pairs with the next slot of its number and the earlier ones are discarded as stale.

On the RTL the run passes. With the mutant of the first call applied by hand, the try at offset 11 processes its half with the new command (subframe ``57``) for seeds 13, 21 and 34, and the run ends at its watchdog::

    ERROR 3358459.8 ns: unexpected slot packet, header 110c5700
    ERROR 4965191.7 ns: half of age 2 taken at a front-end reset: UNMATCHED 19, expected 21
    ERROR 8000000.0 ns: watchdog: test pairing still running at 8000000 ns
    BENCH FAIL 15 errors

The mutant's run takes 11.1 s to its watchdog, inside the check's limit of 43 CPU seconds for each run, and the pairing run on the RTL takes 7.4 s to 9.2 s against 4.7 s to 7.4 s before.

Run
---

The KAL unit bench was also run on the probe copy, on both of its vector sets. Each set has a slot from ``p0`` and one from a stored prior, and the probe finds shared halves on the same 14 pairs of reads as in the bench runs, with no changed verdict for any of the 27 pairs. The engine bench was not run on the probe copy.

========================================= ====================== ====================== ======================
Figure                                    Bench of 497b05e       Half held in pairing   Half taken at advance
========================================= ====================== ====================== ======================
pairing run on the RTL                    pass, 6.5 s            pass, 4.7 s            pass, 7.4 s
pairing run, both calls mutated           not run                fail, 9 errors         not run
pairing run, first call mutated (7)       pass (the check's run) not run                fail, 15 errors
workload ``slot_cycles``                  73,956                 73,956                 73,956
kalman run ``CYCLES`` x 2                 48,314                 48,314                 48,314
twelve runs on the RTL                    75.5 s                 52.8 s                 58.7 s
========================================= ====================== ====================== ======================

The wall times were taken on a shared machine and vary by a third from run to run. ``signoff run`` was not repeated, so the check's own run of survivor 7 on the new bench has not been seen, and survivor 0 will stay in its list of survivors.
