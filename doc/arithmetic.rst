Arithmetic
==========

Every multiply of a slot runs on the lanes, and every value that a lane writes back is an entry. The rules below define the results bit for bit, and the reference model follows them exactly. The order in which a lane adds its products does not change a result, because the accumulators wrap modulo 2^40 and are only rounded at the end.

Entries
-------

An entry is a complex value with 16-bit two's complement I and Q parts. A 64-bit memory word holds entry 0 in bits [31:0] and entry 1 in bits [63:32], each with I in the upper and Q in the lower half. A chip is widened to an entry by sign extension of its 8-bit I and Q parts. A code chip or midamble chip of +1 or -1 is the entry (+1, 0) or (-1, 0).

Dot product
-----------

A lane computes one dot product at a time:

.. math::

   acc = sign_0 \cdot (c \ll s_{init}) + \sum_k sign_k \cdot a_k \cdot \tilde b_k

where :math:`\tilde b_k` is :math:`b_k` or its conjugate, chosen for each product, and :math:`sign_k` is +1 or -1. Each complex product is exact (33 bits per part), and :math:`acc` has two 40-bit parts that wrap modulo 2^40. The initial value :math:`c` is an entry or its conjugate, shifted left by :math:`s_{init}` (0 to 31 bits), or 0.

Rounding
--------

The result of a dot product is rounded to an entry with a right shift :math:`s` of 0 to 31 bits, part by part:

.. math::

   round(x, s) = sat_{16}\left(\left\lfloor \frac{x + h}{2^s} \right\rfloor\right), \quad h = 2^{s-1} \text{ if } s > 0, \text{ else } 0

where :math:`sat_{16}` limits to -32768 and 32767. Rounding is therefore half up, toward plus infinity on ties.

Scaling by a reciprocal square root
-----------------------------------

Some results are then multiplied by a reciprocal pivot, given as a 16-bit unsigned mantissa :math:`y` and an exponent :math:`n` (0 to 7). For an entry :math:`t` and a phase constant :math:`k_0`, each part becomes

.. math::

   scale(t, y, n) = round(t \cdot y, k_0 - n)

with :math:`t \cdot y` exact in 33 bits. Every phase chooses :math:`k_0` so that :math:`k_0 - n` lies between 1 and 31.

Reciprocal square root
----------------------

A pivot :math:`p` is the I part of a rounded entry. If :math:`p` is at or below the floor :math:`f` (the slot command's ``floor``, taken as 1 when it is 0), :math:`p` is replaced by :math:`f` and the slot's clamp count rises by one. The unit then computes :math:`y` and :math:`n` with :math:`y \cdot 2^{n-22} \approx p^{-1/2}`:

1. :math:`n` is the largest value from 0 to 7 for which :math:`m = p \cdot 4^n < 2^{16}`. Then :math:`2^{14} \le m < 2^{16}`.
2. The seed is :math:`y_0 = SEED[m \gg 10]`, from a table of 64 entries in which :math:`SEED[i] = \lfloor 2^{14} / \sqrt{(i + 0.5)/64} + 0.5 \rfloor` for :math:`i` from 16 to 63, and 0 below 16.
3. One Newton step, in unsigned integers:

   - :math:`s = (y_0 \cdot y_0) \gg 14`
   - :math:`t = (m \cdot s) \gg 16`
   - :math:`w = 3 \cdot 2^{14} - t`, taken as 0 if negative
   - :math:`y = \min((y_0 \cdot w + 2^{14}) \gg 15, 65535)`

The clamps of w and y never act for a mantissa in range, and the square of the seed may come from a table, since the seed takes only 48 values. The relative error of :math:`y \cdot 2^{n-22}` is below 2^-11 over the whole range of :math:`p`.
