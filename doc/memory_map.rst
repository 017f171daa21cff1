Memory map and phase schedule
=============================

The engine keeps every intermediate value of a slot in the eleven single-port macros and reads the chips from the four chip-buffer macros. Each single-port macro gives one access per cycle, a read or a write of one 64-bit word that holds two entries. Entry 0 is bits [31:0] and entry 1 bits [63:32], and a write changes one entry alone through its half of the bit mask. The layout below places the operands that the lanes need in the same cycle in different macros, so that a phase issues one read per macro per cycle and never waits on itself.

Engine structure
----------------

The sequencer issues one operation per cycle. An operation carries a read address for any subset of the macros, one chip-buffer read, and for each lane a step of a dot product: the source of its ``a``, ``b`` and initial or scale operand, the conjugate and sign of the term, and a tag that names the macro, word and entry where the result is written. The crossbar places the operation in the macro request registers and delays the lane controls by the read latency. It registers every read word where its wire ends, places the halves that the operation uses on four read buses, picks each lane's operands from the buses into an operand register of that lane, and drives the lane from there with no logic on the wire, which has a cycle of its own up to the lane's input register. Results return with their tags and are written back by the crossbar.

========================= ====================================================================
Step                      Cycle, counted from the cycle in which the crossbar takes the operation
========================= ====================================================================
request register          loaded at the end of cycle 0
macro access              edge 1
wrapper read register     edge 2
crossbar input register   edge 3
crossbar operand register edge 4
lane input register       edge 5
========================= ====================================================================

The operand sources are numbered as follows. Each lane selects its ``a``, ``b`` and third operand independently from this list.

========== ============================================================================
Source     Operand
========== ============================================================================
0 to 21    entry (source mod 2) of the word read from macro (source div 2)
22         the chip read in the same operation, widened to an entry
23         a constant: 1, ``ar``, ``q``, ``r``, ``sigma2``, ``p0`` of the slot, or 0
24         the pivot register: the last reciprocal pivot from the pivot unit, y in the I part and n in
           the Q part, or a stored reciprocal pivot loaded into it by an operation
========== ============================================================================

The pivot register is taken only as the third operand, and the chip only as the first or the third. A selection outside these gives 0.

An operation may load the pivot register from the third operand of the last lane (lane ``LANES`` - 1), which then takes no step. The load takes effect when that operand reaches the lanes, so a step of the same operation still sees the previous value and every later step sees the new one. A pivot from the pivot unit also replaces the register. The sequencer never lets the two meet.

Macros are numbered in the order ``u_tp`` (0), ``u_cv0`` to ``u_cv4`` (1 to 5), ``u_fr0`` to ``u_fr2`` (6 to 8), ``u_vc0`` and ``u_vc1`` (9 and 10).

Operand buses
-------------

Sources 0 to 21 reach the lanes through four read buses, each of which carries one half of one read word. The chip, the constant and the pivot register go to every operand register directly. Two cycles before the operand registers are loaded, the crossbar gives a bus to every operand that its lane uses, in the order ``a``, ``b`` and third operand of lane 0, then of lane 1 and of lane 2. An operand that names a half already on a bus shares that bus, and any other takes the next free one.

========================= ==========================================================================
Operand                   Used when
========================= ==========================================================================
``a``, ``b``              the lane takes a step that is not skipped
third operand             the lane takes its first step with an initial term, or its last step with
                          scaling, or the operation loads the pivot register (lane ``LANES`` - 1)
========================= ==========================================================================

An operand that is not used gets no bus, and the lane ignores its value. An operation must therefore read at most four distinct halves over all its lanes. CORR and SUB read at most three, MID one, and SYS, MF and CHOL four, by their layout. KAL splits a step that would read more (see Kalman working layout). An assertion in the crossbar fails on any operation that would need a fifth bus.

Port arbitration
----------------

A macro port is granted in the following order of priority: the write of a reciprocal pivot, the write-back of the lanes (lane 0 first), a read for the soft-symbol stream, a write of the least-squares sequence, and last the operation of the sequencer. A lane's write-back waits while the pivot write or the head of any lower lane's queue needs one of its macros, even if that head is itself waiting, so the grants of the lanes do not depend on each other. An operation waits as a whole while any of these requests is pending on one of the macros that it reads, whether or not the request is granted in the same cycle, so its reads always reach the lanes together and its ready signal does not pass through the arbitration. The grants of the lanes and the set of macros with a write waiting are registers, loaded one cycle ahead from the next queue heads and the next pivot write, so the request, write-enable and address registers of the macros are fed by a few gates from flip-flops. The grants and the order of every access are the same as if they were decoded from the heads in the cycle itself. A word of the least-squares sequence is taken from the decoder into a register of its own whenever that register is free, and is written only while the sequencer allows it, so the decoder sees a ready that comes from a flip-flop and a sequence load writes a word every second cycle. The crossbar takes an operation whenever its one-entry skid register is free, and an operation that meets a busy macro waits there and goes first once the macro frees, so the ready signal, like the credit, idle and owed signals, comes straight from flip-flops. Each lane has a write-back queue of 4 results. The sequencer issues the last step of a dot product on a lane only while that lane has fewer than 3 results issued and not yet written, so a queue never overflows and a write waits at most a few cycles.

A result whose tag has its copy bit set is written twice in one cycle, and both ports must be free for it to be granted. The second write goes to a fixed place derived from the first:

=============================================== =============================================================
First write                                     Second write
=============================================== =============================================================
``u_vc0`` or ``u_vc1``, word w                  ``u_fr0`` or ``u_fr1``, word w (used by KAL)
``u_fr(b)``, word w below 96 (an M block)       ``u_tp``, word 128 + 8r + (w mod 8), r = 3 ((w div 8) mod 6) + b
``u_fr(b)``, word w of 128 or more (an L block) ``u_cv(b + 1)``, word 224 + (w mod 32)
=============================================== =============================================================

The entry is the same in both writes.

A phase that reads what an earlier phase wrote starts only when the engine is idle: no operation in flight, every result written and no pivot in the pivot unit. Inside CHOL and SUB the sequencer holds an operation that reads a result of the same phase until no lane owes a write-back and no last step is waiting in its operation register (``results_owed`` low). This barrier is placed on the operation that reads the newest result, which is the last step of a dot product, so the earlier steps run ahead of it.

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

During SUB, lane 0 works on field 1 and lane 1 on field 2, so their vector operands come from the two macros at the same word. z and x are written in place of y, one entry at a time, and the soft-symbol stream reads x.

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
``u_tp``      128 to 255 in CHOL, SUB   copy of the M block being formed or used, M[r][k] at word 128 + 8r + k div 2
``u_cv1`` to  224 to 247 in CHOL, SUB   copy of the L block being formed or used, row r in ``u_cv(1 + r mod 3)``
``u_cv3``                               at word 224 + o(r) + k div 2 (o(r) as in the factor memories)
============= ========================= ============================================================================

Only the posterior taps and the covariance are kept from one slot to the next. Every other word of ``u_tp`` and ``u_cv0`` to ``u_cv4`` is scratch of the phase that writes it, and CHOL overwrites the least-squares taps in ``u_cv3``.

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

The responses are dead after MF, so CHOL and SUB place the factor blocks in their words, and in the T1 words once M\ :sub:`3` is formed. Row r of every block is kept in ``u_fr(r mod 3)``, so three consecutive rows always lie in three different macros. An L block stores only the entries below its diagonal, and the rows of one macro are packed one after the other, row r at word offset o(r):

====== === === === === === === === === === === === === === === === ===
r      0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15
o(r)   0   0   0   0   1   1   2   3   4   5   7   8   10  12  14  16
====== === === === === === === === === === === === === === === === ===

============= ==============================================================================================
Words         Contents of ``u_fr(r mod 3)`` during CHOL and SUB
============= ==============================================================================================
0 to 47       M\ :sub:`2`, entry M[r][k] at word 8 (r div 3) + k div 2, entry k mod 2
48 to 95      M\ :sub:`3`, same order from word 48
96 to 143     T0, as above
144 to 191    T1 until M\ :sub:`3` is formed, then L\ :sub:`3` at words 160 to 183
192 to 215    L\ :sub:`1`, entry L[r][k] (k below r) at word 192 + o(r) + k div 2, entry k mod 2
224 to 247    L\ :sub:`2`, same order from word 224
248 to 255    in ``u_fr(β - 1)`` only: the reciprocal pivots of block row β, ρ\ :sub:`β,j` at word
              248 + j div 2, entry j mod 2
============= ==============================================================================================

Every L and M entry is written with its copy bit, so its copy in ``u_tp`` or ``u_cv1`` to ``u_cv3`` (see the tap and covariance memories) is written in the same cycle. The lanes read their own rows from ``u_fr0`` to ``u_fr2`` and the broadcast row from the copy, which keeps the four operands of a step in four different macros.

Kalman working layout
---------------------

KAL keeps the covariance of both tracked slots in the five covariance memories, and uses the factor and vector memories as scratch that is dead once KAL ends.

Entry (i, j), i at most j, of the upper triangle of shift s of tracked slot t is position p = 16i - i(i - 1)/2 + j - i. It lies in word W = 544t + 68s + p div 2, entry p mod 2, which is word W div 5 of ``u_cv(W mod 5)``. P\ :sub:`pred` is written over P\ :sub:`prev`, and P\ :sub:`post` over P\ :sub:`pred`.

=============================== ================================================================================
Words                           Contents during KAL
=============================== ================================================================================
``u_cv0`` 224 to 255,           reciprocal pivot of column j of shift s, in ``u_cv0`` for columns 0 to 7 and
``u_cv1`` 224 to 255            ``u_cv1`` for 8 to 15, at word 224 + 4 (j mod 8) + s div 2, entry s mod 2
``u_fr0`` to ``u_fr2`` 64 to    factor entry L[i][k], i > k, of shift s: pair q = i div 2, entry i mod 2, in
255                             ``u_fr((q + k + s) mod 3)`` at word 64 + 24s + B(q, (q + k) mod 3) + k div 3,
                                where B counts the entries of earlier pairs in the same memory (the table
                                ``factor_base`` in ``jd_kalman``)
``u_vc0``, ``u_vc1`` 0 to 63    Y of the current shift, Y[k][c] in ``u_vc((c div 2) mod 2)`` at word
                                4k + c div 4, entry c mod 2, with a second copy at the same words of ``u_fr0``
                                and ``u_fr1`` written by the copy bit of the result tag
``u_vc0`` 64 to 127             copy of pivot row j of shift s for columns 1 to 9, entry k at word
                                64 + 8s + k div 2
``u_vc0``, ``u_vc1`` 128 to 159 v, then u in place, element k of shift s in ``u_vc((s div 2 + k) mod 2)`` at
                                word 128 + 2k + s div 4, entry s mod 2
``u_vc1`` 64                    the constants 16384 (entry 0) and a2 (entry 1)
``u_vc0`` 160                   q (entry 0)
=============================== ================================================================================

Each lane needs two entries of Y in one step of the covariance update, so Y is kept twice. KAL waits a fixed number of cycles before it reads a result of its own: 19 cycles after the crossbar takes the last step of a dot product, and 22 after a pivot. A result is written 15 cycles after its last step is taken and a reciprocal pivot 19 cycles after its pivot step. A step that waits in the skid register is taken before it issues. A scratch build that forced every operation through the skid kept all five cases of the engine bench bit-exact, the tracked case with KAL included. These waits cover the lane latency and at most 4 cycles of write-back queueing, which holds for the present crossbar, so a change of the write-back arbitration must check them again (the KAL bench checks every value).

KAL forms a step for up to three lanes and issues its lanes in the same operation where it can. A lane is left for a later cycle when its reads clash with those of a lane already taken, or when the lanes taken so far and this one would read more than four distinct halves. Two lanes clash when they read two different words of one macro, or two different words anywhere in ``u_tp`` and ``u_cv0`` to ``u_cv4``. Lanes are taken in order, and the step stays in its register until every lane has been issued. Both checks are made one stage ahead on the covariance sums, before the division by 5. A covariance read shares a half with another covariance read of the same sum and entry only. In a fully loaded tracked slot the limit of four halves adds 4,000 cycles to KAL, 2,688 of them in the covariance update, whose lanes each read two entries of Y.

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
CHOL M  rows i to i + 2 of column j of M                M[i][k] of the row, the copy of  per column: 1 + 6 x (1 + j)
                                                        L[j][k] of the block row above
CHOL L  rows i to i + 2 (i from j) of column j of L     M and L of the row, the copies   per column: ceil((16 - j) / 3)
                                                        of row j of M and L              x (1 + 16 + j)
SUB     entry i of symbol n, field 1 and field 2        factor entry (broadcast), z or   per entry: 1 + 16 + i forward,
                                                        x of the field                   1 + 16 + 15 - i back
======= =============================================== ================================ ============================

A group whose dot products start from an initial value read in the same operation (the edge chip in MID, ``sigma2`` on the diagonal of T0) begins with three prologue cycles. In prologue cycle c only lane c takes its first step, which adds the initial value and no product, so the three initial values are read in three different cycles. The other lanes hold their accumulators in that cycle.

CHOL runs the block rows in the order L\ :sub:`1`, M\ :sub:`2`, L\ :sub:`2`, M\ :sub:`3`, L\ :sub:`3`, one column at a time. Every group begins with one prologue cycle that reads the three initial values (T0 for L, T1 for M), because they lie in the same macros as the rows. In column j of an L block the first group holds the pivot row j on lane 0 and rows j + 1 and j + 2 on the other lanes. Lane 0 takes its last step alone, and its rounded I part goes to the pivot unit. The other two lanes hold their accumulators until the reciprocal pivot is in the pivot register and then take their last step, scaled by it. The later groups of the column are scaled by the same register. A column of M begins with one cycle that loads ρ\ :sub:`β-1,j` into the pivot register from ``u_fr(β - 2)``. The sequencer waits for the pivot unit after every pivot, so the register never changes under a column.

SUB runs the forward substitution of both fields and then the back substitution, one entry at a time. The prologue cycle of an entry reads y or z of both fields as initial values and loads the entry's reciprocal pivot into the pivot register. The back substitution takes the M terms from code K - 1 down to 0 and then the L terms from K - 1 down, so the newest x is always the last term.

SYS forms the rows of T0 and T1 one code k1 at a time. The response of k1 is first copied, two entries a cycle, into the scratch words of ``u_vc0`` by single-term dot products with the constant 1 and a round shift of 0, which copy an entry exactly. The rows then read k1 from the scratch words and the three column codes from their factor memories, so no two operands of a cycle share a macro.

Measured cycles
---------------

The engine testbench (``tests/engine``) runs one slot with the lanes, the pivot unit and the SRAM models of the design, checks every value that CORR, MID, SYS, MF, CHOL and SUB write and the soft-symbol stream against the reference model, and counts the cycles of each phase. Its cases are 16, 5 and 1 codes without a tracked slot, 16 codes with a floor of 1,100 so that CHOL clamps 7 of its pivots, and 16 codes on tracked slot 0 started from ``p0``. The table gives the fully loaded cases. The KAL figure is that of the Kalman unit in the same tree, whose own values are checked by its testbench.

======= =========== ========
Phase   Untracked   Tracked
======= =========== ========
CORR    5,791       5,791
KAL                 27,164
MID     790         790
SYS     6,515       6,515
MF      8,223       8,223
CHOL    6,327       6,327
SUB     18,304      18,304
Slot    45,680      72,844
======= =========== ========

The KAL and tracked slot figures include the limit of four halves for each KAL issue, and the others are those of commit 6665049. The CORR figure includes the 128 writes of the least-squares sequence before the slot, one every second cycle. From the cycle in which a pivot's last step is in its lane's input register, the reciprocal pivot is in the pivot register 12 cycles later (the lane's 5, the pivot unit's 6 and the register) and in the operand registers of the lanes one cycle after that, within the 14 that the specification allows. The scaled steps are taken by the crossbar 20 cycles after the pivot's last step and reach the lanes 19 cycles after it did. SUB keeps lane 2 idle, since the two fields are its only independent chains.
