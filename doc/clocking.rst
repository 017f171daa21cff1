Clocks, resets and crossings
============================

Juniata-JD has two clock domains. ``core_clk`` (133 MHz, 138 MHz in the ECO database) clocks everything except the front end. ``fe_clk`` (10.24 MHz) clocks the chip input registers, the chip packer, the write ports of the four chip-buffer macros, the write pointer and the front-end stages of the synchronizers. The clocks are asynchronous. A core clock period is about 1/13 of a front-end period. Several crossings below rely on that ratio, and the tightest of them, the restart between two short slots, holds for any core clock above 71.7 MHz (section Short slots).

Chip buffer
-----------

The chip buffer is a ring of 864 words of 32 bits in the macros ``u_cb0`` to ``u_cb3``. Ring word w is placed in macro w mod 4 at address w / 4 (integer division). Each word holds two chips, chip 2s in bits [15:0] and chip 2s + 1 in bits [31:16]. The ring holds two slots of 432 words, half 0 at words 0 to 431 and half 1 at words 432 to 863, so word s of half h lies in macro s mod 4 at address 108h + s / 4.

The front end writes each chip pair into the next ring word and then advances the write pointer. The pointer counts the words written in a cyclic Gray code of length 864, which uses codes 80 to 943 of the 10-bit reflected Gray code. Ring word w has code w + 80. Every step changes exactly one bit, and so does the wrap from code 943 back to code 80, because the two codes differ only in bit 9. Bit 9 of the code is also the half that the pointer is in, since the halves meet at code 512. A word is claimed by the pointer one ``fe_clk`` cycle after the macro has written it.

The pointer is synchronized into the core domain by two stages and passes two more register stages before use. The core compares consecutive values only, and a half is complete when the pointer moves from code 511 to 512 (half 0) or from code 943 to 80 (half 1). Because the pointer steps at most once per ``fe_clk`` cycle, the core sees every value, and a sample taken during a step reads either the old or the new code.

Busy levels
-----------

The core keeps a busy level for each half. It is set when the half is complete and cleared when the sequencer releases the half or by a core reset. Each level crosses to the front end through two stages. The front end writes a slot into a half only when that half's level is low at the slot's ``chip_slot``. Otherwise the whole slot is dropped, and the drop is reported to the core with the slot number. The busy level is set within 6 core cycles of the last pointer step of a half and reaches the front end 2 ``fe_clk`` cycles later, which is earlier than any ``chip_slot`` can claim that half again, even directly after a front-end reset.

Slot numbers and records
------------------------

The front end numbers every ``chip_slot`` that it takes, from 0 after a front-end reset. At each ``chip_slot`` it writes a record (the slot number, the half, and whether the slot was dropped) and toggles a strobe level. The record is held until the next ``chip_slot``. The strobe level crosses with the pointer, and the core captures the record when it sees the level change, which is at most 6 core cycles after the record was written. The next ``chip_slot`` cannot come sooner than one ``fe_clk`` cycle (13 core cycles), so the record is stable whenever it is captured. The core keeps the number of the slot in each half and presents the oldest complete half to the sequencer with that number. A ``chip_slot`` that finds the target half busy produces an event word with the dropped bit and a ``DROPPED`` count.

Crossings
---------

Every crossing is either a synchronizer, where one signal of the other domain enters a first stage and every stage but the last feeds only flops of the next stage, or qualified, where held data is captured with an enable that follows a synchronizer from the same source domain. The first stage of every synchronizer is named ``sync_stage0_q``. Each crossing path is constrained by ``set_max_delay -ignore_clock_latency`` of one core period and ``set_false_path -hold``.

=============================================== ====================================== ============== ==========================================
Source                                          Destination                            Scheme         Note
=============================================== ====================================== ============== ==========================================
``u_writer.pointer_gray``, ``receiving``,       ``u_tracker.u_state_sync``             synchronizer   Gray code, one bit per step, plus two
``strobe_toggle`` (fe)                          (core)                                                levels, then two register stages
``u_writer.restart`` (fe)                       ``u_tracker.u_restart_sync`` (core)    synchronizer   front-end reset or short slot
front-end internal reset (fe)                   ``u_tracker.u_fe_reset_sync`` (core)   synchronizer   early notice of a front-end reset
``u_writer.record_number``, ``record_half``,    ``u_tracker.record_*_q`` (core)        qualified      enable follows ``strobe_toggle``
``record_dropped`` (fe)
``u_tracker.busy`` (core)                       ``u_writer.u_busy_sync`` (fe)          synchronizer   one level per half
``core_rst_n`` port                             ``u_core_reset_sync`` (core)           synchronizer   reset synchronizer
``fe_rst_n`` port                               ``u_fe_reset_sync`` (fe)               synchronizer   reset synchronizer
=============================================== ====================================== ============== ==========================================

The macros ``u_cb0`` to ``u_cb3`` are timed in their own domains, port A on ``fe_clk`` and port B on ``core_clk``. The core reads only complete halves and the front end writes only halves whose busy level is low, so both ports never use one word at the same time.

Resets
------

Each domain has its own reset port, ``core_rst_n`` and ``fe_rst_n``, active low and asynchronous at the port. Each port passes a reset synchronizer of two flops in its own domain, and the internal reset asserts and releases on a clock edge. The core synchronizer adds a third flop for each unit and each row of single-port macros, 13 copies behind its second stage, so that no unit's reset is one net across the die while the first stage feeds the second alone. The copies change in the same cycle, and a core reset takes effect three edges after the port. No flop has an asynchronous reset, to avoid an assertion that cuts an SRAM access inside its setup and hold window. In ``scan`` mode ``test_mode`` makes each internal reset follow its port directly.

Each reset port is constrained as an input of its own domain, at 50% of that domain's period from the mean clock arrival, and bounded by ``set_max_delay`` of one period of that domain to every register input, with both clock latencies counted and no hold check. A bound with ``-ignore_clock_latency`` is not used there, because it drops the capture clock's latency but keeps the launch latency at the input delay's reference pin.

Each reset must be held low for at least 4 ``fe_clk`` cycles (391 ns). The front-end synchronizer then samples the port low at least 3 times, which is what the front-end clear below needs, and the core synchronizer samples it about 50 times.

Chips enter through two input register stages, which match the two stages of the front-end reset synchronizer. A chip is therefore taken exactly when ``fe_rst_n`` is high at the ``fe_clk`` edge that samples it, including the first edge after the reset ends.

Front-end reset
^^^^^^^^^^^^^^^

The front-end clear is held back until the port has been sampled low 3 times, so every chip taken before the reset is written and claimed first. The clear then sets the pointer to code 80, discards the slot being written, restarts the slot numbers at 0 and raises the restart level, all on the same edge. The restart level crosses in two stages and the pointer in four, so the core sees the level at least one core cycle before any pointer value captured after the clear. While the level is high the core ignores the pointer, and it takes the pointer again once the level has been low for 4 core cycles.

A slot is lost when its ``chip_slot`` was taken and the front end is reset before the slot's 864th chip is taken. If the core sees the restart level rise while such a slot is being received, it produces an event word with the lost bit and that slot's number and counts it in ``LOST``. A dropped slot is never written, so it is never also reported lost. A slot whose 864th chip was taken completes normally, even when the reset follows in the next cycle. After the reset the front end waits for the next ``chip_slot`` and writes it from ring word 0 if half 0 is not busy, and drops it otherwise.

A front-end reset changes nothing in the core except the lost report. The busy levels and the slot being processed are kept.

Short slots
^^^^^^^^^^^

A ``chip_slot`` that arrives before the 864th chip of the slot being written ends that slot. The short slot is lost and reported as above, the pointer returns to the start of the same half and the new slot is written there. The return is signalled by the same restart level, held for one ``fe_clk`` cycle, but the slot numbers keep counting. Reports are exact when consecutive ``chip_slot`` strobes are at least 2 ``fe_clk`` cycles apart. Between two short slots the restart level is then low for one ``fe_clk`` cycle (97.656 ns), and the core needs more than 7 core cycles of it for the 4-cycle settle, the strobe and the capture of the record. The lowest core clock is therefore 7 / 97.656 ns, 71.7 MHz. At 133 MHz the 7 cycles take 52.6 ns, a margin of 45 ns (6 core cycles), and at 138 MHz 50.7 ns. With strobes one ``fe_clk`` cycle apart, lost event words and ``LOST`` counts can be missed, while the slot numbers and the slots that follow stay correct.

Core reset
^^^^^^^^^^

A core reset clears both busy levels, the order of the complete halves and the queue of event words, so the half being processed is freed. The tracking of the front end is only paused and resumes 4 core cycles after the reset ends, because the front end keeps receiving. A half that completes during the core reset is not reported. The slot being received during the reset is reported with its own number when it completes, and a slot record written during the reset is applied after it.

Both resets
^^^^^^^^^^^

At power-up both resets must be asserted together. The core starts tracking the front end only after it has seen the restart level of a front-end reset, so the front end is never read in its power-up state.

Events
------

Lost and dropped events from the chip buffer wait in a queue of 4 words in the core domain until the formatter takes them into its input register and its result queue of 4 words. When the queue is full a further event is still counted in ``LOST`` or ``DROPPED`` but produces no event word. This happens only when more than 9 slots are lost or dropped while the result port is held off, or more than 5 while a slot packet or other words fill the result queue.
