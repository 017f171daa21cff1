Algorithm
=========

Each downlink slot is detected in eight phases that run in a fixed order on the lanes: CORR estimates the taps of the 8 midamble shifts by least squares, KAL tracks them with a Kalman filter, MID removes the midamble from the chips that the data fields share with it, SYS builds the combined code responses and the system matrix, MF matched-filters both data fields, CHOL factors the system matrix, SUB solves both fields by forward and back substitution, and FMT rounds the solution to soft symbols. Every value below is defined bit for bit with the primitives of the Arithmetic specification: a dot product with an optional initial value, ``round(x, s)`` and ``scale(t, ρ)`` with a reciprocal pivot ρ = (y, n) from the reciprocal square root unit. The reference model ``model/jd_model.py`` implements exactly this text.

Notation
--------

A dot product is written as its initial value followed by its product terms. In every term the first factor is the lane's ``a`` operand and the second its ``b`` operand, and ``conj`` is only ever applied to the second factor. ``c ≪ s`` is the initial value ``c`` shifted left by ``s``. A constant such as ``(r, 0)`` or ``(1, 0)`` is an entry with that I part and a Q part of 0. The slot command's ``ar``, ``q``, ``r``, ``sigma2`` and ``p0`` enter the lanes this way, as two's complement 16-bit values, so software keeps the last four between 0 and 32,767. ``floor`` is compared as an unsigned value. Indices of taps, entries of a 16x16 matrix and codes start at 0. Sums over an empty range have no terms, and a dot product without terms is its initial value alone.

``K`` is the number of active codes (``codes`` + 1 of the slot command). Code k (0 to K - 1, in command order) has the Walsh row w\ :sub:`k` and the midamble shift s\ :sub:`k` of its code byte.

========================= =================================================================================
Symbol                    Definition
========================= =================================================================================
W[w][q]                   order-16 Walsh-Hadamard matrix, (-1)^popcount(w & q), w and q from 0 to 15
γ[q]                      scrambling chip q, +1 if bit q of ``SCRAMBLE`` is 1, otherwise -1
c\ :sub:`k`\ [q]          code chip, W[w\ :sub:`k`][q] · γ[q], q from 0 to 15
m[i]                      basic midamble chip i (0 to 127), bit i mod 16 of ``MIDAMBLE``\ (i div 16), 1 is +1
m\ :sub:`s`\ [i]          midamble of shift s, m[(i - 16 - 16s) mod 128], i from 0 to 143, sent at chips 352 to 495
e[i]                      chip i of the slot (0 to 863), as an entry
g[i]                      least-squares sequence entry i (0 to 127) of ``LOAD_LS``
========================= =================================================================================

Scaling
-------

The programmable shifts are fields of the shift registers of the Interface specification, section Registers. A slot uses the values in force when it is paired with its command, which can be long after the slot is complete when the core is busy. The reset values below are set for 16 active codes and chips that an automatic gain control holds at about 20 LSB rms per part.

================== =================== ======== ====== ==============================================
Name               Field               Used in  Reset  Effect
================== =================== ======== ====== ==============================================
S\ :sub:`corr`     ``SHIFT_EST[4:0]``  CORR     11     round shift of the correlation
S\ :sub:`tap`      ``SHIFT_EST[12:8]`` KAL      8      fraction bits of the whitened innovation u
S\ :sub:`resp`     ``SHIFT_SYS[4:0]``  SYS      1      round shift of the code responses
S\ :sub:`sys`      ``SHIFT_SYS[12:8]`` SYS      13     round shift of the system blocks
S\ :sub:`mf`       ``SHIFT_MF[4:0]``   MF       6      round shift of the matched filter
S\ :sub:`soft`     ``SHIFT_SOFT[4:0]`` FMT      6      round shift of the soft symbols
================== =================== ======== ====== ==============================================

The reset values of the registers are therefore ``SHIFT_EST`` = 0x080B, ``SHIFT_SYS`` = 0x0D01, ``SHIFT_MF`` = 0x0006 and ``SHIFT_SOFT`` = 0x0006. S\ :sub:`tap` must lie between 0 and 14, and the other shifts between 0 and 31.

The remaining constants are fixed in hardware:

========================================== ======= ===========================================================
Constant                                   Value   Use
========================================== ======= ===========================================================
tap fraction bits                          8       a tap is 2^-8 of a chip LSB (MID init and round shift)
factor fraction bits F                     7       factors, M blocks, Y and z hold 2^F times their value
pivot and factor round shift               2F = 14 every factorization and forward substitution
pivot extra term                           2^14    (r, 0) · (16384, 0) adds r to a Kalman pivot
k0 of factors, Y and forward substitution  15
k0 of the innovation u                     22 - S\ :sub:`tap`
k0 of the back substitution                17
back substitution round shift              12      x holds 2^12 times the symbol estimate
prediction round shift                     15      ``ar`` is Q1.15
========================================== ======= ===========================================================

Units are chosen by software through ``LOAD_LS`` and the slot command, and the hardware does not depend on them. The taps come out of CORR with 8 fraction bits only if ``g`` is the inverse of the midamble's circulant scaled by 2^(S\ :sub:`corr` + 8), that is, if the sum over i of g[(i - p) mod 128] · m[(i - p') mod 128] is 2^(S\ :sub:`corr` + 8) for p = p' and 0 otherwise. The covariance unit of ``q``, ``r`` and ``p0`` is free, and a unit in which ``p0`` lies between 4,096 and 16,384 keeps the Kalman entries well inside 16 bits. ``r`` is the variance of a least-squares tap in that unit. If the unit is 2^c squared tap units, S\ :sub:`tap` = 12 - ceil(c / 2) keeps the whitened innovation u at 2^12 rms or less. The system matrix and the matched filter agree in scale, so that x estimates the transmitted symbol, only if S\ :sub:`mf` = S\ :sub:`sys` + S\ :sub:`resp` - 8. ``sigma2`` is then the chip noise variance in LSB² times 2^(16 - 2 S\ :sub:`resp` - S\ :sub:`sys`), a factor of 2 at reset values. Software keeps ``sigma2`` at 4 or more. Below that the pivots of CHOL can fall to a few units, where their rounding dominates the error.

CORR
----

The correlation window is the last 128 midamble chips, r[i] = e[368 + i], which no data chip reaches. For p from 0 to 127:

.. math::

   H[p] = round\Big(\sum_{i=0}^{127} r[i] \cdot g[(i - p)\ \mathrm{mod}\ 128],\; S_{corr}\Big)

The least-squares tap t of shift s is h\ :sub:`ls`\ [s][t] = H[16s + t]. Each tap is a dot product of 128 terms without an initial value.

KAL
---

KAL runs only when the slot command names a tracked slot (0 or 1). It updates all 8 shifts of that tracked slot with the ``ar``, ``q``, ``r`` and ``p0`` of the command. First a2 = round((ar, 0) · (ar, 0), 15) is formed once. If the tracked slot's valid bit is clear, the previous taps h\ :sub:`prev` of every shift are 0 and the previous covariance P\ :sub:`prev` is ``p0`` on the diagonal and 0 elsewhere. Otherwise both are the stored posterior of the tracked slot. The valid bit is set when all 8 shifts have been written back.

For each shift s, with i, j, k and t from 0 to 15, the prediction is

.. math::

   h_{pred}[t] &= round(h_{prev}[t] \cdot (ar, 0),\; 15) \\
   P_{pred}[i][j] &= round([i = j]\,(q, 0) \ll 15 \;+\; P_{prev}[i][j] \cdot (a2, 0),\; 15), \quad i \le j

Only the upper triangle of a covariance is stored. The full matrix is read through P̃[i][j], which is P\ :sub:`pred`\ [i][j] for i ≤ j and conj(P\ :sub:`pred`\ [j][i]) for i > j.

The innovation covariance S = P\ :sub:`pred` + r·I is factored as L·L\ :sup:`H` column by column, j from 0 to 15, with the pivot ρ\ :sub:`j` = rsqrt(p\ :sub:`j`):

.. math::

   p_j &= round\Big(P_{pred}[j][j] \ll 14 \;+\; (r, 0) \cdot (16384, 0) \;-\; \sum_{k<j} L[j][k] \cdot conj(L[j][k]),\; 14\Big) \\
   L[i][j] &= scale\Big(round\Big(conj(P_{pred}[j][i]) \ll 14 \;-\; \sum_{k<j} L[i][k] \cdot conj(L[j][k]),\; 14\Big),\; \rho_j\Big), \quad i > j,\; k_0 = 15

The diagonal of L is never stored, and ρ\ :sub:`j` takes its place. The 8 shifts' factorizations are independent, so they can be interleaved. The gain, tap and covariance update then run for one shift at a time. Y = L\ :sup:`-1`·P\ :sub:`pred` is formed for every column c from 0 to 15, i from 0 upward:

.. math::

   Y[i][c] = scale\Big(round\Big(\tilde P[i][c] \ll 14 \;-\; \sum_{k<i} L[i][k] \cdot Y[k][c],\; 14\Big),\; \rho_i\Big), \quad k_0 = 15

The covariance update is P\ :sub:`post` = P\ :sub:`pred` - Y\ :sup:`H`·Y, which keeps the diagonal real:

.. math::

   P_{post}[i][j] = round\Big(P_{pred}[i][j] \ll 14 \;-\; \sum_{k=0}^{15} Y[k][j] \cdot conj(Y[k][i]),\; 14\Big), \quad i \le j

The tap update is h\ :sub:`post` = h\ :sub:`pred` + Y\ :sup:`H`·u with the whitened innovation u = L\ :sup:`-1`·v. With σ = 7 + S\ :sub:`tap`:

.. math::

   v[t] &= round(h_{ls}[s][t] \ll 0 \;-\; h_{pred}[t] \cdot (1, 0),\; 0) \\
   u[i] &= scale\Big(round\Big(v[i] \ll \sigma \;-\; \sum_{k<i} L[i][k] \cdot u[k],\; \sigma\Big),\; \rho_i\Big), \quad k_0 = 22 - S_{tap} \\
   h_{post}[i] &= round\Big(h_{pred}[i] \ll \sigma \;+\; \sum_{k=0}^{15} u[k] \cdot conj(Y[k][i]),\; \sigma\Big)

P\ :sub:`post` and h\ :sub:`post` are the stored posterior of the shift. Each P\ :sub:`post` entry reads only the P\ :sub:`pred` entry at its own position, so it may overwrite that entry, but only after every Y of the shift has been formed.

MID
---

The taps of the slot, h\ :sub:`s`\ [t], are the posterior taps of KAL when the slot is tracked and the least-squares taps otherwise. MID rebuilds the midamble from them and removes it from the 15 chips after its start, which the last symbol of field 1 reaches, and from the 15 chips after its end, which the first symbol of field 2 reaches. For j from 0 to 14:

.. math::

   e_1[j] &= round\Big(e[352 + j] \ll 8 \;-\; \sum_{s=0}^{7} \sum_{t=0}^{j} h_s[t] \cdot (m_s[j - t], 0),\; 8\Big) \\
   e_2[j] &= round\Big(e[496 + j] \ll 8 \;-\; \sum_{s=0}^{7} \sum_{t=j+1}^{15} h_s[t] \cdot (m_s[144 + j - t], 0),\; 8\Big)

All 8 shifts are removed, whether or not a code uses them.

SYS
---

The combined response of code k is the code convolved with the taps of its shift, for q from 0 to 30:

.. math::

   b_k[q] = round\Big(\sum_{t=\max(0,\,q-15)}^{\min(15,\,q)} h_{s_k}[t] \cdot (c_k[q - t], 0),\; S_{resp}\Big)

The system matrix of a field is block tridiagonal with 22 block rows of K x K. Its diagonal blocks all equal T0 and its blocks above the diagonal all equal T1, where T1[k1][k2] couples code k1 of a symbol to code k2 of the next symbol:

.. math::

   T0[k_1][k_2] &= round\Big([k_1 = k_2]\,(sigma2, 0) \ll S_{sys} \;+\; \sum_{q=0}^{30} b_{k_2}[q] \cdot conj(b_{k_1}[q]),\; S_{sys}\Big), \quad k_1 \le k_2 \\
   T1[k_1][k_2] &= round\Big(\sum_{q=0}^{14} b_{k_2}[q] \cdot conj(b_{k_1}[q + 16]),\; S_{sys}\Big), \quad \text{all } k_1, k_2

Only the upper triangle of T0 is stored. Below the diagonal T0[k1][k2] is read as conj(T0[k2][k1]).

MF
--

The chips of field 1 are x\ :sub:`1`\ [i] = e[i] for i below 352 and e\ :sub:`1`\ [i - 352] for i from 352 to 366. The chips of field 2 are x\ :sub:`2`\ [i] = e\ :sub:`2`\ [i] for i below 15 and e[496 + i] for i from 15 to 366, so the last symbol's response reaches into the guard period. For field f, symbol n from 0 to 21 and code k:

.. math::

   y_f[n][k] = round\Big(\sum_{q=0}^{30} x_f[16n + q] \cdot conj(b_k[q]),\; S_{mf}\Big)

CHOL
----

The block Cholesky factor has diagonal blocks L\ :sub:`β` and blocks M\ :sub:`β` below them. Only block rows 1 to 3 are computed. Block rows 4 to 22 reuse block row 3, because the factor of a block Toeplitz matrix converges within a few block rows, and the error that this leaves is part of the fixed-point figures below. Each block row has K pivots, each with its own reciprocal pivot ρ\ :sub:`β,j`, so a slot has 3K of them.

Block row 1 factors T0, column by column, j from 0 to K - 1:

.. math::

   p_{1,j} &= round\Big(T0[j][j] \ll 14 \;-\; \sum_{k<j} L_1[j][k] \cdot conj(L_1[j][k]),\; 14\Big) \\
   L_1[i][j] &= scale\Big(round\Big(conj(T0[j][i]) \ll 14 \;-\; \sum_{k<j} L_1[i][k] \cdot conj(L_1[j][k]),\; 14\Big),\; \rho_{1,j}\Big), \quad i > j,\; k_0 = 15

Block rows β = 2 and 3 first form all of M\ :sub:`β` = T1\ :sup:`H`·L\ :sub:`β-1`\ :sup:`-H`, column j from 0 upward, for every i and j from 0 to K - 1:

.. math::

   M_\beta[i][j] = scale\Big(round\Big(conj(T1[j][i]) \ll 14 \;-\; \sum_{k<j} M_\beta[i][k] \cdot conj(L_{\beta-1}[j][k]),\; 14\Big),\; \rho_{\beta-1,j}\Big), \quad k_0 = 15

and then factor T0 - M\ :sub:`β`·M\ :sub:`β`\ :sup:`H` in one dot product per entry:

.. math::

   p_{\beta,j} &= round\Big(T0[j][j] \ll 14 \;-\; \sum_{k=0}^{K-1} M_\beta[j][k] \cdot conj(M_\beta[j][k]) \;-\; \sum_{k<j} L_\beta[j][k] \cdot conj(L_\beta[j][k]),\; 14\Big) \\
   L_\beta[i][j] &= scale\Big(round\Big(conj(T0[j][i]) \ll 14 \;-\; \sum_{k=0}^{K-1} M_\beta[i][k] \cdot conj(M_\beta[j][k]) \;-\; \sum_{k<j} L_\beta[i][k] \cdot conj(L_\beta[j][k]),\; 14\Big),\; \rho_{\beta,j}\Big), \quad i > j,\; k_0 = 15

SUB
---

Block row n (0 to 21) of either field uses the factor blocks L\ :sub:`(n)` and M\ :sub:`(n)` with the reciprocal pivots ρ\ :sub:`(n),i`:

==================== ============== ============== ==============
Block row n          0              1              2 to 21
==================== ============== ============== ==============
L\ :sub:`(n)`        L\ :sub:`1`    L\ :sub:`2`    L\ :sub:`3`
M\ :sub:`(n)`        none           M\ :sub:`2`    M\ :sub:`3`
==================== ============== ============== ==============

The forward substitution runs n from 0 to 21 and i from 0 upward, and the M term is absent for n = 0:

.. math::

   z_n[i] = scale\Big(round\Big(y_n[i] \ll 14 \;-\; \sum_{k=0}^{K-1} M_{(n)}[i][k] \cdot z_{n-1}[k] \;-\; \sum_{k<i} L_{(n)}[i][k] \cdot z_n[k],\; 14\Big),\; \rho_{(n),i}\Big), \quad k_0 = 15

The back substitution runs n from 21 down to 0 and i from K - 1 down, and the M term is absent for n = 21:

.. math::

   x_n[i] = scale\Big(round\Big(z_n[i] \ll 12 \;-\; \sum_{k=0}^{K-1} x_{n+1}[k] \cdot conj(M_{(n+1)}[k][i]) \;-\; \sum_{k>i} x_n[k] \cdot conj(L_{(n)}[k][i]),\; 12\Big),\; \rho_{(n),i}\Big), \quad k_0 = 17

The two fields use the same factor and are independent, so their substitutions can be interleaved.

FMT
---

The soft value of each part of x\ :sub:`f`\ [n][k] is round(x, S\ :sub:`soft`) limited to -128 and 127. The symbols are sent in the order and packing of the Interface specification, section Result words.

Pivots
------

Every pivot of the slot passes the reciprocal square root unit with the slot command's ``floor``: 128 in KAL when the slot is tracked and 3K in CHOL. Each pivot at or below the floor is clamped and counted, both in the slot header and in ``CLAMPED``. A clamped pivot still gives a finite factor, so the slot completes and its packet has the normal length.

Stored quantities
-----------------

Every stored value is an entry. The word layout of each memory is given in the Memory map.

======================================== ================================================================== ========================
Quantity                                 Resolution (one LSB)                                               Memory
======================================== ================================================================== ========================
chips e                                  chip LSB, 8-bit I and Q                                            ``u_cb0`` to ``u_cb3``
least-squares sequence g                 2^-(S\ :sub:`corr` + 8) of the inverse sequence                    ``u_vc0``, ``u_vc1``
least-squares taps h\ :sub:`ls`          2^-8 chip LSB                                                      ``u_cv0`` to ``u_cv4``
innovation v                             2^-8 chip LSB                                                      ``u_cv0`` to ``u_cv4``
whitened innovation u, in place of v     2^-(S\ :sub:`tap` + 8) chip LSB per square-root covariance unit    ``u_cv0`` to ``u_cv4``
predicted taps h\ :sub:`pred`            2^-8 chip LSB                                                      ``u_tp``
posterior taps h\ :sub:`post`            2^-8 chip LSB                                                      ``u_tp``
covariance P, upper triangle             covariance unit                                                    ``u_cv0`` to ``u_cv4``
Kalman factors L and ρ, 8 shifts         2^-7 square-root covariance unit                                   ``u_fr0`` to ``u_fr2``
Y of one shift                           2^-7 square-root covariance unit                                   ``u_fr0`` to ``u_fr2``
MID chips e\ :sub:`1`, e\ :sub:`2`       chip LSB                                                           ``u_vc0``, ``u_vc1``
code responses b                         2^(S\ :sub:`resp` - 8) chip LSB                                    ``u_fr0`` to ``u_fr2``
T0 upper triangle, T1                    system unit                                                        ``u_fr0`` to ``u_fr2``
matched filter y, both fields            system unit                                                        ``u_vc0``, ``u_vc1``
L\ :sub:`β`, M\ :sub:`β` and ρ           2^-7 square-root system unit                                       ``u_fr0`` to ``u_fr2``
z, in place of y                         2^-7 square-root system unit                                       ``u_vc0``, ``u_vc1``
x, in place of z                         2^-12 symbol                                                       ``u_vc0``, ``u_vc1``
======================================== ================================================================== ========================

A reciprocal pivot ρ = (y, n) is stored as an entry with y in the I part and n in the Q part. The system unit is 2^-(16 - 2 S\ :sub:`resp` - S\ :sub:`sys`) chip LSB², half a chip LSB² at reset values.

Fixed-point error
-----------------

The fixed-point detector was compared with a floating-point detector of the same structure (the same least-squares estimate, Kalman filter, midamble removal, block rows 1 to 3 of the factor and both substitutions) on the same quantized chips and command fields. The test channel is one Rayleigh channel of 16 taps with a power profile proportional to exp(-t/3), shared by all 8 shifts as in a downlink without beamforming, and it evolves between slots with a coefficient of 0.95. Every slot carries 16 codes of QPSK symbols, two codes on each shift, and an automatic gain control sets the chips to 20 LSB rms per part before they are quantized to 8 bits. SNR is the symbol energy of one code over the noise density (Es/N0). The basic midamble is a pseudo-random sequence chosen for a flat spectrum, and its least-squares sequence has a noise gain of 0.0094 against the ideal 1/128. Each row below covers 20 slots (14,080 symbols), and the soft SNR is the symbol power over the mean squared error of x.

====== ========= ========= ========= =============== =============== ===============
SNR    Tracked   SER       SER       Soft SNR        Soft SNR        Fixed against
(dB)             float     fixed     float (dB)      fixed (dB)      float (dB)
====== ========= ========= ========= =============== =============== ===============
5      none      0.5111    0.5111    0.9             0.9             51.4
5      yes       0.2994    0.3013    2.8             2.8             28.1
10     none      0.2677    0.2681    3.1             3.1             44.9
10     yes       0.1697    0.1697    4.3             4.3             38.1
15     none      0.1179    0.1186    5.0             5.0             40.3
15     yes       0.0487    0.0489    6.9             6.9             37.1
20     none      0.0085    0.0085    9.8             9.8             35.9
20     yes       0.0067    0.0067    10.6            10.6            35.5
30     none      0.0000    0.0003    15.7            15.5            29.8
30     yes       0.0000    0.0001    16.6            16.3            30.0
40     none      0.0000    0.0000    18.4            18.4            33.2
40     yes       0.0000    0.0000    20.5            20.2            32.9
====== ========= ========= ========= =============== =============== ===============

The fixed-point error stays at least 28 dB below the signal and at least 12 dB below the detector's own error. Up to 20 dB the symbol error rates of the two detectors agree within the statistics of 14,080 symbols, at 30 dB the fixed-point detector makes a few errors (rates of 0.0003 and 0.0001) where the floating-point one makes none, and at 40 dB neither makes any. The detector's own error is set by the least-squares channel estimate, whose noise reaches all 16 codes at full load. No pivot was clamped. The table was produced by ``python3 model/jd_model.py --error``, which also gives the largest part of every stored quantity over these 240 slots:

============================= ========= =============================
Quantity                      Largest   Headroom to 32,767
============================= ========= =============================
z                             19,635    1.7
Kalman Y                      12,775    2.6
Kalman P\ :sub:`pred`         10,014    3.3
Kalman u                      9,694     3.4
x                             9,243     3.5
y                             8,379     3.9
T0                            6,486     5.1
L                             4,928     6.6
b                             2,962     11
M                             2,626     12
h\ :sub:`ls`                  1,644     20
============================= ========= =============================

Fewer codes raise the chip level of each code and the system blocks with it. Software raises S\ :sub:`sys` and S\ :sub:`mf` by one for each factor of four by which the code count falls below 16 (4 codes use ``SHIFT_SYS`` = 0x0E01 and ``SHIFT_MF`` = 0x0007).

Throughput
----------

The work of a slot is counted from the definition above as complex multiply-accumulates, one per product term. A fully loaded slot (16 codes, a tracked slot, both fields) takes:

======= ======== ==============================================================
Phase   MACs     Largest parts
======= ======== ==============================================================
CORR    16,384   128 taps of 128 terms
KAL     42,689   per shift: covariance update 2,176, Y 1,920, factor 696, tap
                 update 256, prediction 152, whitening 120, innovation 16
MID     1,920    30 chips
SYS     12,152   responses 4,096, T0 4,216, T1 3,840
MF      21,824   2 fields of 22 symbols of 16 codes, 31 terms each
CHOL    10,232   block row 1 680, M blocks 2 x 1,920, block rows 2 and 3 2 x 2,856
SUB     32,064   2 fields, forward and back, 8,016 each
Total   137,265
======= ======== ==============================================================

The cycle estimate follows the planned schedule. Each lane performs one MAC a cycle on its own output, and an operand that several lanes use in the same cycle is read once and broadcast. A result reaches a term that depends on it 15 cycles after its last term (the lane's latency of 9, the write register and the write, and the 4-cycle read to the crossbar's operand register). Each pivot column of a factorization takes at least 24 cycles, the KAL factors of the 8 shifts are interleaved, gain and update run one shift at a time, and SUB interleaves the two fields. Each phase needs at most LANES/2 + 1 words a cycle from the macros that hold its operands. Bank conflicts are not counted, and the memory map must place each phase's operands so that none occur. The estimate is printed by ``python3 model/jd_model.py --cycles``:

=============== =========== ===========
Phase           LANES = 3   LANES = 4
=============== =========== ===========
CORR            5,517       4,109
KAL             14,691      11,140
MID             655         495
SYS             4,082       3,068
MF              7,290       5,471
CHOL            3,676       2,902
SUB             12,146      11,264
Phase changes   133         133
Total           48,190      38,582
=============== =========== ===========

Both totals are estimates and lie well inside the slot budget of 89,775 cycles. The figure that counts is the one measured by the testbench's workload run on the RTL.

Reference model
---------------

``model/jd_model.py`` is the bit-exact model at the ports. It takes the command words and the chips of each slot and returns the result words, with the tracked slots' state, the refusal by subframe and the pairing by slot number of the Interface specification. ``python3 model/jd_model.py --check tests/cases/workload`` runs a case folder through the model and compares it with its ``expect.hex``, and ``--dump tests/cases/workload`` writes each phase's values of every processed slot under ``build/model/dump/`` as one entry a line in 8 hex digits (I in the upper half), with matrices row by row and the Kalman values of shift s in files named ``kal<s>_*``. ``python3 model/gen_cases.py`` regenerates the testbench vectors in ``tests/cases/`` from fixed seeds.
