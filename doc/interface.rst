Juniata-JD interface
====================

Juniata-JD receives the chips of each downlink timeslot on the front-end clock, takes one slot command per slot on the command port, and returns the soft symbols of both data fields on the result port. Register writes and reads share the command port, and read data returns in band on the result port. This document defines everything that can be seen at the ports, to the level a testbench needs.

Ports
-----

=============== ===== ===== ============ ===================================================
Port            Dir   Width Clock        Function
=============== ===== ===== ============ ===================================================
``core_clk``    in    1                  core clock, 133 MHz
``fe_clk``      in    1                  front-end clock, 10.24 MHz (8 times the chip rate)
``core_rst_n``  in    1     asynchronous core reset, active low
``fe_rst_n``    in    1     asynchronous front-end reset, active low
``chip_data``   in    16    ``fe_clk``   one chip, I in [15:8], Q in [7:0], two's complement
``chip_valid``  in    1     ``fe_clk``   ``chip_data`` holds a chip
``chip_slot``   in    1     ``fe_clk``   with ``chip_valid``: this chip is the first of a slot
``cmd_data``    in    32    ``core_clk`` command word
``cmd_valid``   in    1     ``core_clk`` ``cmd_data`` holds a word
``cmd_ready``   out   1     ``core_clk`` the block takes the word in this cycle
``res_data``    out   32    ``core_clk`` result word
``res_valid``   out   1     ``core_clk`` ``res_data`` holds a word
``res_ready``   in    1     ``core_clk`` the receiver takes the word in this cycle
``scan_en``     in    1     static       scan shift enable, 0 in functional mode
``test_mode``   in    1     static       test mode, 0 in functional mode
``scan_in``     in    9     both         scan chain inputs, [7:0] on ``core_clk``, [8] on ``fe_clk``
``scan_out``    out   9     both         scan chain outputs, clocked as ``scan_in``
=============== ===== ===== ============ ===================================================

A word moves on the command or result port in each ``core_clk`` cycle in which valid and ready are both high. A sender must hold its word and valid until it is taken. ``cmd_ready`` does not depend on ``cmd_valid`` in the same cycle, and ``res_valid`` does not depend on ``res_ready``.

The chip stream carries one chip in every eighth ``fe_clk`` cycle at the nominal chip rate of 1.28 Mchip/s. Any spacing of at least one cycle is accepted. Chips are delivered after the front end has removed the chip-rate rotation, so each chip is the sum of the real code chips times the channel, plus noise. A slot has 864 chips: data field 1 (chips 0 to 351), the midamble (352 to 495), data field 2 (496 to 847) and the guard period (848 to 863). Chips after the 864th and before the next ``chip_slot`` are ignored.

In functional mode ``scan_en`` and ``test_mode`` must be 0, and ``scan_out`` carries no information.

Slot numbers
------------

The front end numbers every ``chip_slot`` strobe with a 4-bit slot number, counting from 0 after a front-end reset and wrapping after 15. Dropped slots and slots lost to a front-end reset use up their number. A slot command names the slot number that it is meant for, and the core pairs each complete slot with the command of the same number. The last strobe number can be read from the ``SLOT_STATE`` register.

Command words
-------------

The first word of every command is a header, whose bits [31:28] give the opcode. Unused header bits must be 0.

====== ============ ======= =============================================================
Opcode Command      Words   Fields of the header
====== ============ ======= =============================================================
0x1    ``WRITE``    1       [23:16] register address, [15:0] data
0x2    ``READ``     1       [23:16] register address
0x3    ``SLOT``     5 to 8  see below
0x4    ``LOAD_LS``  129     [6:0] must be 0; 128 words follow, entry 0 first
====== ============ ======= =============================================================

A header with any other opcode is taken and discarded, and ``REFUSED`` counts it.

``SLOT`` carries the parameters of one slot. Its header and the three words after it are:

======= ========= =================================================================
Word    Bits      Field
======= ========= =================================================================
0       [31:28]   0x3
0       [27:24]   ``codes``, the number of active codes less one (1 to 16 codes)
0       [23:20]   ``slot``, the slot number that the command is for
0       [19:18]   ``track``, tracked slot: 0, 1, or 3 for none
0       [15:8]    ``subframe``, the subframe number
1       [31:16]   ``ar``, autoregressive coefficient, Q1.15, signed
1       [15:0]    ``q``, process noise added to every diagonal covariance entry
2       [31:16]   ``r``, noise of the least-squares estimate, added to the diagonal of
                  the innovation covariance
2       [15:0]    ``sigma2``, noise term added to the diagonal of the system matrix
3       [31:16]   ``p0``, prior variance of a tracked slot whose valid bit is clear
3       [15:0]    ``floor``, pivot floor, a positive value
======= ========= =================================================================

The code words follow, four codes to a word, code 4w+i in bits [8i+7:8i] of word 4+w. Each code byte holds the code number (0 to 15, the row of the order-16 Walsh-Hadamard matrix) in [7:4] and its midamble shift (0 to 7) in [2:0]. A command with ``codes`` + 1 codes has ceil((``codes`` + 1) / 4) code words. The bytes after the last code are ignored.

``LOAD_LS`` writes the 128 entries of the least-squares midamble sequence, each word holding I in [31:16] and Q in [15:0]. The sequence is kept across slots and resets. A slot uses one sequence whole. Its processing starts only when no ``LOAD_LS`` is in progress, that is, when every ``LOAD_LS`` whose header has been taken has had its 128 entries written, and the slot then waits for those writes. A ``LOAD_LS`` whose header is taken in the cycle a slot starts, or later, waits until that slot's results are all sent and is used from the next slot. A slot starts after it is complete in the chip buffer, so a ``LOAD_LS`` whose header is taken before the slot's 864th chip is used by that slot. A slot that waits complete while another is processed has not started, so it uses a ``LOAD_LS`` taken during the other slot, and it starts once that slot's results are sent and the sequence is written.

Slot commands and tracked slots
-------------------------------

The block holds up to two slot commands that have not yet been paired. While two are waiting, the header of a third ``SLOT`` and the two words after it are taken, and ``cmd_ready`` then stays low until one of the waiting commands is paired or discarded. While ``CTRL[0]`` is 0, a ``SLOT`` whose header is taken while two commands wait is refused instead (see Registers). Other commands are not held back by waiting slot commands.

A ``READ`` is held, with every word behind it, while the decoder's two readback places are full. Readbacks leave them through the formatter's input register into the result queue of four words, which event and slot words share. With the result port held and nothing else queued, seven readbacks wait inside the block, the eighth ``READ`` is held in the two-word command buffer with the ninth behind it, and ``cmd_ready`` then falls.

Slot commands must be sent in the order of their slot numbers. A command sent behind a newer one is compared by the rules below and can release slots unprocessed (commands for slots n, n + 8 and n + 1 release slot n + 1).

A ``SLOT`` is refused, counted in ``REFUSED`` and discarded, when ``track`` is 2, when it names tracked slot 0 or 1 with the same ``subframe`` as the last accepted command for that tracked slot, or when its header is taken while two commands wait and ``CTRL[0]`` is 0. After a core reset no subframe number has been accepted.

When a slot is complete in the chip buffer, the core takes the oldest waiting command:

* if its ``slot`` equals the slot's number, the slot is processed with it;
* if its ``slot`` is older, by a distance of 1 to 8 modulo 16, the command is discarded, counted in ``UNMATCHED`` and the next one is compared;
* otherwise the slot is released without processing, counted in ``UNMATCHED``, and an event word reports it.

A ``SLOT`` whose header has been taken counts as waiting until it is refused or compared. When no command is in the queue but such a ``SLOT`` is still arriving, the slot waits for its remaining words and is then compared with it, so a host that stalls in the middle of a ``SLOT`` also stalls the slot. When no command is waiting at all, the slot is released at once as above.

The chips of a slot whose command was refused are therefore released unprocessed. A slot that names a tracked slot whose valid bit is clear starts from taps of zero and a diagonal covariance of ``p0``. The valid bit is set by the slot's own Kalman update and cleared by a core reset.

Registers
---------

Registers are 16 bits wide. Writes to read-only or unused addresses are ignored, and unused addresses and unused bits read as 0.

======= ============== ==== ========================================================
Address Name           Type Function
======= ============== ==== ========================================================
0x00    ``CTRL``       rw   [0] enable slot processing (reset value 1)
0x01    ``MIDAMBLE0``  rw   basic midamble code chips 0 to 15, bit i is chip i, 1 is +1
...
0x08    ``MIDAMBLE7``  rw   chips 112 to 127
0x09    ``SCRAMBLE``   rw   scrambling code, bit i is chip i, 1 is +1
0x0A    ``SHIFT_EST``  rw   [4:0] correlation shift, [12:8] tap shift
0x0B    ``SHIFT_SYS``  rw   [4:0] response shift, [12:8] system shift
0x0C    ``SHIFT_MF``   rw   [4:0] matched-filter shift
0x0D    ``SHIFT_SOFT`` rw   [4:0] soft-symbol shift
0x10    ``LOST``       rc   slots lost to a front-end reset
0x11    ``DROPPED``    rc   slots dropped because the chip buffer was full
0x12    ``CLAMPED``    rc   pivots clamped to the floor
0x13    ``REFUSED``    rc   commands refused or discarded
0x14    ``UNMATCHED``  rc   slot commands and slots that found no partner
0x15    ``SLOT_STATE`` ro   [3:0] last strobe number, [4] valid bit of tracked slot 0,
                            [5] valid bit of tracked slot 1, [6] a slot is paired or being
                            processed
0x16    ``CYCLES``     ro   core cycles of the last processed slot, divided by 2,
                            saturating at 0xFFFF
======= ============== ==== ========================================================

While ``CTRL[0]`` is 0 no slot starts processing. A slot that has started is finished and its results sent. Complete slots are still taken in order and compared with the waiting commands, so older commands are discarded and unmatched slots released as in Slot commands and tracked slots. The first slot that pairs then waits, paired, until ``CTRL[0]`` is 1, later complete slots wait in the chip buffer, and the front end drops slots once both halves are busy. Waiting commands stay until a slot is compared with them, and a ``SLOT`` that finds two of them waiting is refused, so the command port never waits on slot processing and a ``WRITE`` of ``CTRL`` is always taken. A slot takes the shift registers when it is paired.

``CYCLES`` counts from the cycle in which the slot starts processing to the cycle in which its header is ready for the result port. A slot starts when it is paired if ``CTRL[0]`` is 1 and no ``LOAD_LS`` is in progress, and otherwise once both hold, so a wait for ``CTRL[0]`` or a ``LOAD_LS`` and a wait for the core are not counted. Waits for the result port, before KAL of a tracked slot, before MF and before the header, are counted.

Registers of type rc are counters that saturate at 0xFFFF and that a read returns and then clears. Reset values are 0 except ``CTRL`` and the shift registers, whose reset values are given in the specification's section on scaling. A core reset resets every register. A front-end reset changes no register.

Result words
------------

The result port carries three kinds of packet. Each begins with a header whose bits [31:28] give its kind.

==== ========== ==================================================================
Kind Packet     Header fields
==== ========== ==================================================================
0x1  slot       [27:24] ``codes``, [23:20] ``slot``, [19:18] ``track``, [15:8] ``subframe``,
                [7:0] pivots clamped in this slot, saturating at 255
0x2  readback   [23:16] address, [15:0] data; a single word
0x3  event      [23:20] slot number, [3] overflow, [2] unmatched, [1] dropped, [0] lost;
                a single word
==== ========== ==================================================================

Bits that no field names are 0, and an event word has exactly one of bits [2:0] set.

A slot packet is followed by 22 x (``codes`` + 1) data words. The soft symbols are sent in the order field 1 then field 2, symbol 0 to 21 within a field, code in command order within a symbol, two symbols to a word. The first symbol of a pair is in [15:0] and the second in [31:16], each with the I soft value in its upper byte and Q in its lower byte.

Lost and dropped slots are reported through a queue of four event words, which empties through the formatter's input register for these words into the result queue of four words. With the result port held, nine event words can wait, but only five while a slot packet is being sent or other words fill the result queue. While the event queue is full, a further lost or dropped slot gets no word of its own. It is still counted in ``LOST`` or ``DROPPED``, and it sets the overflow bit of the newest word in the event queue, which is the ninth word sent when nothing else waits.

Packets never interleave. A readback or event that becomes ready while a slot packet is being sent follows the end of that packet. Between packets, the order of readbacks, events and slot headers is the order in which they became ready, and a readback follows every earlier command's effect on the register that it reads.

Resets
------

Each reset must be held low for at least 4 ``fe_clk`` cycles (391 ns). At power-up both resets must be asserted together. After that, each may be asserted and released at any time, because both are synchronized inside the block. The block takes no command word (``cmd_ready`` low) and ignores ``chip_valid`` while the logic behind that port is in reset, and ``res_valid`` is low during a core reset. ``cmd_ready`` and ``res_valid`` are low from the fourth ``core_clk`` edge after ``core_rst_n`` falls, and a command word taken up to that edge is lost with the reset.

A front-end reset alone clears the write pointer to the ring's start and discards the slot being written, and the slot number count restarts at 0. Because the numbers restart, every slot command carries the front-end reset epoch in which its header was taken at the command port and every complete slot the epoch in which it completed. The epoch is held as an age, the number of front-end resets that have reached the core since then, counted up to 2: 0 is the current epoch, 1 the previous one and 2 any earlier one. A slot that completes after ``fe_rst_n`` falls but before the reset reaches the core belongs to the epoch before the reset.

A command is paired only with a slot of the same age, 0 or 1, and their slot numbers are then compared as in Slot commands and tracked slots. When the oldest waiting command and the slot differ in age, the older one is discarded (the command, and the next one is compared) or released unprocessed with an unmatched event word (the slot), and counted in ``UNMATCHED``. Two items of age 2 may come from different epochs, so neither is ever paired. A waiting command of age 2 is discarded when it is compared, and a slot of age 2 is released once no command of age 2 is left ahead of it. A command and a slot that both waited across two or more front-end resets are therefore never paired with each other, even when they belong together. A command whose header is taken within 500 ns after ``fe_rst_n`` falls may still count as taken before the reset, so commands for the slots after a front-end reset should be sent later than that. The core finishes the slot that it is processing, reports the lost slot with an event word and counts it in ``LOST``, and takes chips again once the front end has been out of reset for 4 core cycles. After the reset the front end waits for the next ``chip_slot``.

A core reset alone aborts the slot being processed and any packet being sent, clears the waiting commands, the registers, the counters and both tracked slots' valid bits, and frees both halves of the chip buffer. The front end keeps receiving. The core then waits for the next slot that is complete and starts with it. The least-squares midamble sequence is kept, and a ``LOAD_LS`` cut by the reset leaves the entries that it has written and must be sent again.

Both resets together leave the block as after power-up, except for the least-squares sequence.

Order of requests that meet
---------------------------

=============================================== =========================================================
Requests                                        Outcome
=============================================== =========================================================
``WRITE`` and ``READ`` of one register          in command order
``READ`` of a counter in the cycle it counts    the read returns the old value, and the count is kept
                                                for the next read
``WRITE`` of a shift register during a slot     used by every slot paired after it, also one that was
                                                complete before the write and waited for the core
``WRITE`` of ``MIDAMBLE0`` to ``SCRAMBLE``      MID and SYS read these as they run, so a slot that is
                                                paired or processed can use old, new or mixed values.
                                                They are written only while ``SLOT_STATE[6]`` is 0
``LOAD_LS`` during a slot                       waits for the end of that slot's packet
``LOAD_LS`` as a slot completes                 the slot waits for the sequence and uses it whole
A slot completes while two commands wait        paired by slot number as above
A half completes while the core is busy         waits for the core; the front end writes the other half
Both halves busy at a ``chip_slot``             the slot is dropped, counted in ``DROPPED`` and reported
=============================================== =========================================================
