A slot compared behind a newer command while a SLOT arrives
===========================================================

On the RTL of 078e59b a complete slot whose oldest waiting command was newer than the slot, with the header of a further ``SLOT`` already taken, was never released. The Interface specification (Slot commands and tracked slots) lets a slot wait for an arriving ``SLOT`` only while no command is in the queue. In state ``ST_PAIR`` of ``jd_sequencer`` the wait on ``slot_arriving`` came before the release and did not test ``slot_valid``. The held ``SLOT`` can enter the queue only once a place frees, and no place frees while the slot is held in pairing, so ``cmd_ready`` stayed low and the block hung until a core reset. Commit d4336c7 makes the wait depend on an empty queue (``!slot_valid && slot_arriving``). The only other wait on an arriving command is the start of a paired slot while a ``LOAD_LS`` is in progress, and the words of a ``LOAD_LS`` never need a queue place, so that wait ends by itself.

Runs
----

The new part of the ``pairing`` run, ``test_newer_command``, has two cases. In the first, ``SLOT`` commands for slots 1 to 3 (case ``light``, 2 codes, untracked) are sent back to back, so slots 1 and 2 wait and the third is held after three words, and then slots 0 to 3 arrive with no command for slot 0. In the second, five ``SLOT`` commands of 8 codes (case ``kalman``) are sent ahead: slot 0 on tracked slot 0, slot 1 with track 2, which is refused, and slots 2 to 4 untracked. Slots 2 to 4 find both halves busy and are dropped, slot 1 meets the command for slot 2, and a sixth slot then finds the three remaining commands stale. The run can also be started alone as ``+test=newer_command``.

``tb/run.sh +test=newer_command +seed=13`` (Verilator, one thread):

============================== ========================================================================= ======
Input                          RTL of 078e59b                                                            d4336c7
============================== ========================================================================= ======
both cases                     fails: no event for slot 0, 2 command words never taken, watchdog at 8 ms passes
second case alone (scratch)    fails: no event for slots 1 and 5, 3 command words never taken, watchdog  passes
============================== ========================================================================= ======

The second case was run alone on the old RTL from a scratch copy of the bench with the first case removed, because the first case's hang stops the run before the second begins. On d4336c7 all 12 runs of ``tb/run.sh`` pass, the kalman run still reads 48,314 cycles for its two tracked slots and the workload's ``slot_cycles`` 73,956. The ``pairing`` run simulates 5 ms instead of 3 ms.

What stays open
---------------

The fix changes function, so no database of an earlier commit holds this RTL. Its layout is trial J (run record Layout of the RTL of d4336c7 (trial J)).

The landing checks at ae4b2bf passed bench, coverage and mutants (27 of 30 and 17 of 20, the survivors of c3addc8), but the sign-off tool noted that the 12 runs took 71 s in all, above the 40 s that it asks for so that gate-level runs and mutants stay short. That run shared the machine with the flow on 8 threads and another on 8, and the pairing run, now the longest, took 10.3 s of it in ``tb/run.sh`` under the same load.
