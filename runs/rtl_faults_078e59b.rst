Five pairing and ordering faults in the RTL of 37b155e
======================================================

Five inputs that the Interface specification allows lost or corrupted data or hung the block on the RTL of trial G (37b155e). Each now has a testbench run that fails on that RTL and passes on commit 078e59b. Because function changed, the databases of trial G and of its ECO rounds no longer hold the RTL of the repository, and the base is laid out again from synthesis.

Faults, causes and fixes
------------------------

**Soft symbols overwritten under a hold-off within the slack.** With slot 0 untracked and slot 1 tracked, a hold-off of ``res_ready`` of 14,000 cycles from slot 0's header corrupted 189 of its 352 data words from the cycle in which slot 1's KAL began. The sequencer went from CORR of a tracked slot straight to KAL, whose working layout writes Y, the pivot-row copies, v and u into ``u_vc0`` and ``u_vc1`` words 0 to 160, while the formatter still read x from words 0 to 175. Only the step before MF waited for the formatter. KAL now waits for the formatter too. Of the other phases, MID writes words 176 to 183, SYSC words 224 to 239 and CORR reads words 192 to 223, so only KAL, MF and SUB write the words that the formatter reads, and SUB always follows MF.

**A LOAD_LS mixed with the old sequence.** A ``LOAD_LS`` whose header was taken 115 cycles before a slot's 864th chip gave that slot 352 wrong words. The sequencer started the slot as soon as its half was complete, and the sequence write enable then fell and only held back the remaining words, so CORR read a mix. A paired slot now starts only when no ``LOAD_LS`` is in progress (header taken and not all 128 words written, in the decoder's word buffer, its sequence register or the crossbar's write register), waiting in a new state before CORR, where sequence writes stay enabled.

**A slot released while its own command was arriving.** With two commands waiting, the header of a third ``SLOT`` is held. When a slot discarded both waiting commands, the sequencer released it as soon as the queue was empty, two cycles after the second discard, while the held ``SLOT`` was still entering the queue. The decoder now reports a ``SLOT`` whose header has been taken and that is not being refused, and pairing waits for it.

**The one-bit epoch.** The front-end reset epoch was one bit that toggled with each reset, so after two resets a command taken before both paired with the new slot of its number. Every stamped item (the two ready halves, the taken half, the decoder's word buffer, the ``SLOT`` in assembly and both queue entries) now holds a 2-bit age that counts the resets seen since the stamp, saturating at 2. Items of equal age 0 or 1 pair. A command of age 2 is discarded and a half of age 2 released, since two items of age 2 may be of different epochs.

**CTRL[0] = 0 deadlocked the command port.** While processing was off no complete slot was paired, so a third ``SLOT`` stalled the decoder and the ``WRITE`` of ``CTRL`` behind it was never taken. Pairing now goes on whatever ``CTRL[0]`` is, and a paired slot waits before CORR until it is set. That alone left a deadlock with four ``SLOT`` commands, since the paired slot holds the core and no further command is freed, so the decoder also refuses a ``SLOT`` that finds two commands waiting while ``CTRL[0]`` is 0.

The comment at ``LANES`` in ``jd_pkg`` now says that the design is written for 3 lanes. A build with 4 gives wrong soft symbols, because the memory layout and the schedule assume three.

Runs
----

``tb/run.sh`` with the new runs, on the RTL of 37b155e and of 078e59b (Verilator, one thread):

==================================== ======================================================== =========
Run                                  37b155e                                                  078e59b
==================================== ======================================================== =========
``held_results``, seed 11            fails: slot 0 data word 6 is 00000000, 190 wrong words   passes
``ls_reload``, seed 12               fails: all 352 words of both slots wrong                 passes
``pairing``, seed 13                 fails: unexpected event 30000004, then 30400004          passes
``ctrl_pause``, seed 15              fails: WRITE of CTRL = 1 not taken                       passes
the nine earlier runs                pass                                                     pass
==================================== ======================================================== =========

``pairing`` runs the held ``SLOT`` cases, the two-reset epoch cases and the ``CTRL`` case in one simulation, because the sign-off tool allows at most 12 bench runs. ``ctrl_pause`` also failed on the RTL before the refusal was added (3 command words not taken). The figures of the documents did not move: the kalman run's ``CYCLES`` reads 24,157 (48,314 cycles) and the workload's ``slot_cycles`` 73,956. The backpressure run now processes the two slots that its hold-off used to release, which that run allows.

What stays open
---------------

* A host that stops in the middle of a ``SLOT`` also stops the slot that waits for it.
* A ``LOAD_LS`` taken while a slot waits complete behind another removes the overlap of the formatter with the next slot's first phases, so that slot starts later, though its own cycle count does not change.
* A slot takes the shift registers when it is paired but the sequence when it starts, so a ``WRITE`` of a shift register and a ``LOAD_LS`` taken while a paired slot waits for ``CTRL[0]`` apply to different slots. The Interface specification states both.
* A command and a slot of the same epoch that both waited across two or more front-end resets are not paired.
* The new paths into the sequencer's start decision and into the sequence write enable come from flip-flops through a few gates. They are timed only by the layout of this RTL, which had not been routed when this record was written.
