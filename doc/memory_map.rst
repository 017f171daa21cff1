Memory map and phase schedule
=============================

The engine keeps every intermediate value of a slot in the eleven single-port macros and reads the chips from the four chip-buffer macros. Each single-port macro gives one access per cycle, a read or a write of one 64-bit word that holds two entries. Entry 0 is bits [31:0] and entry 1 bits [63:32], and a write changes one entry alone through its half of the bit mask. The layout below places the operands that the lanes need in the same cycle in different macros, so that a phase issues one read per macro per cycle and never waits on itself.

Engine structure
----------------

The sequencer issues one operation per cycle. An operation carries a read address for any subset of the macros, one chip-buffer read, and for each lane a step of a dot product: the source of its ``a``, ``b`` and initial or scale operand, the conjugate and sign of the term, and a tag that names the macro, word and entry where the result is written. The crossbar places the operation in the macro request registers, delays the lane controls by the read latency, selects the operands from the read data and drives the lanes. Results return with their tags and are written back by the crossbar.

========================= ====================================================================
Step                      Cycle, counted from the cycle in which the crossbar takes the operation
========================= ====================================================================
request register          loaded at the end of cycle 0
macro access              edge 1
wrapper read register     edge 2
crossbar input register   edge 3
lane input register       edge 4
========================= ====================================================================

The operand sources are numbered as follows. Each lane selects its ``a``, ``b`` and third operand independently from this list.

========== ============================================================================
Source     Operand
========== ============================================================================
0 to 21    entry (source mod 2) of the word read from macro (source div 2)
22         the chip read in the same operation, widened to an entry
23         a constant: 1, ``ar``, ``q``, ``r``, ``sigma2``, ``p0`` of the slot, or 0
24         the last reciprocal pivot from the pivot unit, y in the I part and n in the Q part
========== ============================================================================

Macros are numbered in the order ``u_tp`` (0), ``u_cv0`` to ``u_cv4`` (1 to 5), ``u_fr0`` to ``u_fr2`` (6 to 8), ``u_vc0`` and ``u_vc1`` (9 and 10).

Port arbitration
----------------

A macro port is granted in the following order of priority: the write of a reciprocal pivot, the write-back of the lanes (lane 0 first), a read for the soft-symbol stream, a write of the least-squares sequence, and last the operation of the sequencer. An operation whose reads meet a granted port waits one cycle as a whole, so its reads always reach the lanes together. Each lane has a write-back queue of 4 results. The sequencer issues the last step of a dot product on a lane only while that lane has fewer than 3 results issued and not yet written, so a queue never overflows and a write waits at most a few cycles.

A phase that reads what an earlier phase wrote starts only when the engine is idle: no operation in flight, every result written and no pivot in the pivot unit.

Chip buffer
-----------

Chip word w of the 864-word ring is held in ``u_cb(w mod 4)`` at address w div 4, with chip 2w in bits [15:0] and chip 2w + 1 in bits [31:16]. The half that holds the slot starts at word 0 or 432. One chip is read per operation, so a chip is a broadcast operand of every lane.

Vector memories
---------------

``u_vc0`` holds the vectors of field 1 and ``u_vc1`` those of field 2.

============= ============================================================================================
Words         Contents
============= ============================================================================================
0 to 175      matched filter y of the field, overwritten in place by z and then by x: symbol n and code k
              at entry 16n + k, that is word 8n + k div 2, entry k mod 2
176 to 183    the edge chips after midamble removal, e1 in ``u_vc0`` and e2 in ``u_vc1``, chip j at word
              176 + j div 2, entry j mod 2
192 to 223    least-squares sequence g, entry i in ``u_vc0`` when bit 1 of i is 0 and in ``u_vc1`` otherwise,
              at word 192 + i div 4, entry i mod 2
224 to 239    in ``u_vc0`` only: scratch copy of one code response during SYS, q at word 224 + q div 2
============= ============================================================================================

The least-squares sequence alternates between the two macros every two entries, so any three consecutive entries, wrapped modulo 128, lie in two words of different macros. It is written by ``LOAD_LS`` and kept across slots and resets.

Tap and covariance memories
---------------------------

============= ========================= ============================================================================
Memory        Words                     Contents
============= ========================= ============================================================================
``u_tp``      64t to 64t + 63           posterior taps of tracked slot t (0 or 1), tap 16s + i of shift s at word
                                        64t + (16s + i) div 2
``u_tp``      128 + 64t to 191 + 64t    predicted taps of tracked slot t, same order
``u_cv3``     224 to 255                least-squares taps 0 to 63, tap p at word 224 + p div 2
``u_cv4``     224 to 255                least-squares taps 64 to 127, tap p at word 224 + (p - 64) div 2
``u_cv0`` to  0 to 217                  covariance upper triangles of the 8 shifts of both tracked slots
``u_cv4``                               (1,088 words)
============= ========================= ============================================================================

Factor memories
---------------

Code k is kept in ``u_fr(k mod 3)``, so the three lanes, which work on three consecutive codes, always read three different macros.

============= ==============================================================================================
Words         Contents of ``u_fr(k mod 3)``
============= ==============================================================================================
0 to 95       code response b of code k, entry q at word 16 (k div 3) + q div 2, entry q mod 2
96 to 143     T0 column k, entry T0[k1][k] (k1 at most k) at word 96 + 8 (k div 3) + k1 div 2, entry k1 mod 2
144 to 191    T1 column k, entry T1[k1][k] at word 144 + 8 (k div 3) + k1 div 2, entry k1 mod 2
============= ==============================================================================================

The responses are dead after MF, so CHOL and SUB use words 0 to 95 and 192 to 255 of the three macros for the factor blocks L and M and the reciprocal pivots, together with T0 and T1.

Phase schedule
--------------

Every phase is a sequence of groups. A group is up to three dot products of the same length, one on each lane, that run in step, so one read of a shared operand serves every lane. In the table, ``LANES`` = 3 and a fully loaded slot has 16 codes.

======= =============================================== ================================ ============================
Phase   Lanes in a group                                Operands of a term               Groups x cycles
======= =============================================== ================================ ============================
CORR    taps p, p + 1, p + 2                            chip r[i] (broadcast), g[i - p]  43 x 128
                                                        from both vector memories
MID     edge chips j, j + 1, j + 2 of one edge          tap h_s[t] (broadcast), midamble 10 x (3 + 8 x up to 16)
                                                        chip as a sign
SYS b   q, q + 1, q + 2 of one code                     tap of the code's shift           16 x 11 x up to 16
                                                        (broadcast), code chip as a sign
SYS T   codes k2 to k2 + 2 against row k1               b of k2 from its factor memory,  per row: copy, T0, T1
                                                        b of k1 from the scratch copy
MF      codes k to k + 2 of one symbol and field        chip or edge chip (broadcast),   2 x 22 x 6 x 31
                                                        b of the code, conjugated
======= =============================================== ================================ ============================

A group whose dot products start from an initial value read in the same operation (the edge chip in MID, ``sigma2`` on the diagonal of T0) begins with three prologue cycles. In prologue cycle c only lane c takes its first step, which adds the initial value and no product, so the three initial values are read in three different cycles. The other lanes hold their accumulators in that cycle.

SYS forms the rows of T0 and T1 one code k1 at a time. The response of k1 is first copied, two entries a cycle, into the scratch words of ``u_vc0`` by single-term dot products with the constant 1 and a round shift of 0, which copy an entry exactly. The rows then read k1 from the scratch words and the three column codes from their factor memories, so no two operands of a cycle share a macro.

Measured cycles
---------------

The engine testbench (``tests/engine``) runs one fully loaded slot with 16 codes and no tracked slot, checks every value that CORR, MID, SYS and MF write against the reference model, and counts the cycles of each phase. It uses behavioural stand-ins for the lane and the pivot unit with a lane latency of 6 cycles.

======= ========
Phase   Cycles
======= ========
CORR    5,658
MID     780
SYS     6,113
MF      8,213
======= ========

The CORR figure includes the 128 writes of the least-squares sequence before the slot. KAL, CHOL and SUB are not yet issued by the sequencer, so the slot's total and the detected symbols are not measured.
