Arithmetic
==========

This part of the specification defines, bit for bit, what a tile computes for one
coordinate. The reference model (``model/rtu_model.py``) follows it exactly, and the
testbench compares every output coordinate and every error term with it.

Operands of one coordinate
--------------------------

A transform produces six coordinates, numbered by the coordinate index ``c``:

===  ===========  ======================  ==================  ====================
c    coordinate   vector ``x``            translation ``t``   error terms ``e``
===  ===========  ======================  ==================  ====================
0    origin x     origin (ox, oy, oz)     m(0,3)              (ex, ey, ez)
1    origin y     origin                  m(1,3)              (ex, ey, ez)
2    origin z     origin                  m(2,3)              (ex, ey, ez)
3    direction x  direction (dx, dy, dz)  +0                  (ed, ed, ed)
4    direction y  direction               +0                  (ed, ed, ed)
5    direction z  direction               +0                  (ed, ed, ed)
===  ===========  ======================  ==================  ====================

Row ``i = c mod 3`` of the matrix gives the three factors ``m_j = m(i, j)``, j = 0 to 2.
Matrix element (i, j) lies at bits ``32(4i+j)`` upward of ``lh_matrix``. The origin,
direction and their error terms come from the slot's bank word (see
:doc:`interface`). Coordinate values are IEEE 754 binary32 and error terms binary16.

Coordinate value
----------------

::

    p_j = mul(m_j, x_j)            j = 0, 1, 2
    s1  = add(p0, p1)
    s2  = add(p2, t)
    r   = add(s1, s2)

``mul`` and ``add`` are the binary32 operations with these rules:

* Inputs: a subnormal operand (matrix element, translation or ray coordinate) is read as
  a zero of the same sign. The unit transforms the flushed ray and matrix.
* Rounding: the exact result is rounded to nearest, ties to even, to 24 significant bits
  with an unbounded exponent.
* Overflow: a rounded magnitude of 2^128 or more gives an infinity of the result's sign.
* Flush: a nonzero rounded magnitude below 2^-126 gives a zero of the result's sign.
  Tininess is therefore judged after rounding. An exact result from 2^-126 - 2^-151
  (the tie, which goes to the even 2^-126) up to 2^-126 rounds to 2^-126 and is kept.
  Only a product can give such a result, because a sum of normal values below 2^-126
  is exact.
* Zeros: an exact sum of zero is +0, except that (-0) + (-0) is -0. A product's sign is
  the exclusive OR of the operands' signs, for zeros too.
* Invalid operations (infinity times zero, infinities of opposite sign added) and any NaN
  operand give the canonical NaN 0x7fc00000. A NaN's payload and sign are never passed on.
* Infinities otherwise follow IEEE 754.

For a direction coordinate ``s2 = add(p2, +0)`` equals ``p2``, except that a -0 product
becomes +0.

Error bound
-----------

Every error term is a binary16 value that bounds the absolute error of its coordinate,
the difference between ``r`` and the exact value of ``sum m_j X_j + t``. Each true
coordinate ``X_j`` lies within ``e_j`` of the stored ``x_j``, and the bound holds for the
inputs as stored, before any flush, although ``r`` is computed from the flushed ones.

The lane uses one rounding, written ``up16(v)`` for a real ``v >= 0``: the least binary16
value (subnormals and +Inf included) that is greater than or equal to ``v``. Values above
65504 give +Inf, and only ``v = 0`` gives +0, so a positive bound never becomes zero.
The sum ``a (+) b`` is ``up16(a + b)`` of two binary16 values.

::

    M   = max(|p0|, |p1|, |p2|, |t|)
    T1  = up16(2^-21 * M)
    T2  = up16(2^-24 * |r|)
    B_j = up16(mh_j * e_j), or +0 where m_j or e_j is zero
    A   = 2^-24
    F   = 2^(K + n - 1), for n = 1 to 3 one-sided products
    G   = B2 (+) A where n = 0 or F <= step(B2), else 2 max(B2, F)
    P   = ((B0 (+) B1) (+) G) (+) T1
    E   = P (+) T2

* ``mh_j`` is ``|m_j|`` rounded up to 11 significant bits (the least ``k * 2^q`` with
  integer ``k < 2^11`` that is not below ``|m_j|``), which may be 2^128 for the largest
  elements. The product ``mh_j * e_j`` is exact before its one rounding.
* A subnormal ``m_j`` is not flushed here. It is read as the normal value with the same
  fraction field, ``2^-126 + |m_j|``, before the rounding up, which puts ``mh_j`` above
  ``|m_j|`` and at most 2^-125. Against a finite nonzero ``e_j`` the product is then far
  below 2^-24 and ``B_j`` is 2^-24 (0x0001). Against an infinite ``e_j`` it is +Inf.
* Only a zero ``m_j`` (+0 or -0) or a zero ``e_j`` gives ``B_j = +0``, even when the other
  factor is +Inf. An infinite or NaN ``m_j`` with nonzero ``e_j``, or an infinite ``e_j``
  with nonzero ``m_j``, gives +Inf.
* Error terms are binary16 values at their face value, subnormals included. Only the
  binary32 operands are ever flushed.
* Product j is one-sided when exactly one of ``m_j`` and ``x_j`` is subnormal and the
  other has a nonzero exponent field ``g`` (normal, infinite or NaN). For such a product
  ``k_j = max(g - 252, -24)``. ``K`` is the largest ``k_j`` and ``n`` the number of
  one-sided products.
* ``step(B2)`` is the spacing of binary16 at ``B2``, ``2^(max(b, 1) - 25)`` for the
  exponent field ``b`` of ``B2``, so 2^-24 for zero and subnormals. Where ``F`` is no more
  than a step, ``B2 (+) A`` is the next binary16 value above ``B2``, which already covers
  ``F``.
* ``F`` depends on the operands alone, not on ``r``. It runs from 2^-24 to 2^4 where
  ``r`` is finite (2^5 needs an infinite or NaN operand). Doubling is exact in binary16
  (a result above 65504 is +Inf), so ``G`` needs no rounding, and ``2 max(B2, F)`` is at
  least ``B2 + F``. We take it in place of the sum because the tile forms it by one
  comparison of encodings, where an adder fed from the flush registers missed the cycle
  by 354 ps (the run record of release 1.3).
* ``F`` uses only the exponent field of the normal operand, so it can lie far above the
  product that was flushed when the subnormal is tiny. For example ``m = 0x00000001``
  against ``x = 0x7f7fffff`` gives ``E = 8`` for an error of about 4.8e-7. Such products
  need an operand above 2^102.
* The tile registers a level for each product at the stage after the operand registers
  (``k_j + 25``, or 0 where the product is not one-sided), turns the levels into the code
  ``f = K + 24 + n`` one stage later (1 to 30, or 0 where ``n = 0``, with
  ``F = 2^(f - 25)``), and keeps the code beside ``B2`` until ``G`` is formed.
* ``M`` is taken over the values of the value lane, so a subnormal ``t`` counts as zero
  there.
* The sign bit of an error term is ignored. The unit always writes it as 0.
* An error term read with a NaN encoding is taken as +Inf. Terms never come out as NaN,
  so this arises only from a bank word that was not written by the unit.
* Where ``r`` is an infinity or a NaN, ``E`` is +Inf (0x7c00).
* The order of the additions is part of the definition, because each one rounds.

This is the rule of release 1.3. Release 1.2 always took ``G = B2 (+) A`` and used the
flushed factor in ``B_j``, so its bound covered only the flushed operands. The value lane
and ``r`` are unchanged. The ``E`` of release 1.3 is never below that of release 1.2 and
equals it wherever no operand is subnormal.

The outputs carry ``r`` for each coordinate and four error terms: ``E`` of coordinates 0,
1 and 2 as the origin terms, and the largest ``E`` of coordinates 3, 4 and 5 as the
direction term.

Why the bound holds
~~~~~~~~~~~~~~~~~~~

Where ``r`` is finite, every operand is finite, because an infinite or NaN operand
reaches ``r`` through its product or the translation. Let ``u = 2^-24`` and mark the
flushed operands with primes. We first take the error of
``r`` against ``m' . x' + t'``, the sum that the value lane works on. For a normal
result, rounding to nearest gives ``|fl(v) - v| <= u |fl(v)|``. When no result is
flushed, the error is the sum of the six roundings, so it is at most
``u (|p0| + |p1| + |p2| + |s1| + |s2| + |r|)``. Rounding is monotonic and ``2M`` is a
binary32 value (or the result overflows), so ``|s1| <= 2M`` and ``|s2| <= 2M``. The
first five terms are then at most ``7uM``, below ``T1 = 8uM``, and the last is ``T2``.
A flushed result is off by less than 2^-126, and there are at most six.

Now write ``X_j = x_j + d_j`` with ``|d_j| <= e_j``. Then

::

    r - (m . X + t) = [r - (m' . x' + t')] - sum (m_j x_j - m'_j x'_j)
                      - (t - t') - sum m_j d_j

The bracket is the error above. The last sum is at most ``sum |m_j| e_j``, with ``0 e_j = 0``
for a zero ``m_j``, which ``B0 + B1 + B2`` bounds because ``mh_j >= |m_j|``, for a subnormal
``m_j`` too. A flushed
translation gives ``|t - t'| < 2^-126``. The term of product j is zero when neither
operand is subnormal, or when one is subnormal and the other is zero, and it is below
2^-252 when both are subnormal. When the product is one-sided,
``|m_j x_j| < 2^-126 * 2^(g-126) = 2^(g-252) <= 2^(k_j)``. If the other operand is then
infinite or a NaN, the flushed product is zero times infinity or a NaN, so ``r`` is a
NaN and ``E`` is +Inf anyway.

The small remainders (six flushed results, the translation and up to three products of
two subnormals) total less than 2^-122. With ``n = 0`` that is all, and ``A`` covers it.
The subnormal operand of a one-sided product is at most ``2^-126 - 2^-149``, so the
term is at most ``2^(k_j) - 2^(k_j - 23)``, which holds where ``k_j`` is clamped to -24
as well. Since
``K >= -24``, the remainders fit in the ``n 2^(K-23)`` left over, and the whole is below
``n 2^K``, which is at most ``F`` for ``n`` up to 3. Then ``G >= B2 + F`` covers the term
of ``B2`` and everything that ``T1``, ``T2``, ``B0`` and ``B1`` leave. That holds in both
forms of ``G``: ``2 max(B2, F) >= B2 + F``, and where ``F <= step(B2)``,
``B2 (+) A = B2 + step(B2) >= B2 + F``. Every sum in the lane
rounds upward, so ``E`` is at least the sum of its terms. An overflow anywhere gives
+Inf, which is still a bound.

Against release 1.2, ``B_j`` is unchanged where ``m_j`` is not subnormal and only grows
where it is. Where ``G`` is ``B2 (+) A`` it is release 1.2's. Otherwise ``F >= 2^-24``,
and ``2 max(B2, F)`` is a binary16 value (or +Inf) of at least ``B2 + 2^-24``, so it is at
least ``B2 (+) A``. Since ``up16`` and ``(+)`` are monotonic, ``E`` can only grow, and it is
unchanged when no operand is subnormal.

Examples
~~~~~~~~

Origin x with row (2, 0, 0, 1), origin (3, 5, 7) and origin errors (2^-10, 0, 0) gives
``p = (6, 0, 0)``, ``s1 = 6``, ``s2 = 1`` and ``r = 7``. No operand is subnormal, so
``G = B2 (+) A = 2^-24``. Then:

=========  ========================  ========
term       value                     binary16
=========  ========================  ========
T1         6 * 2^-21 = 48 * 2^-24    0x0030
T2         7 * 2^-24                 0x0007
B0         2 * 2^-10                 0x1800
B0 (+) G   2^-9 rounded up           0x1801
P          after adding T1           0x1803
E          after adding T2           0x1804
=========  ========================  ========

Each sum moves up by whole units of 2^-19, the step of binary16 at 2^-9, because every
addition rounds upward.

A subnormal matrix element shows the flush term. Origin x with row
(0x007fffff, 0, 0, 0), origin (2^127, 0, 0) with ``ox = 0x7f000000``, and zero origin
errors gives ``p0 = +0``, because the value lane flushes ``m(0,0)``, and ``r = +0``. The
product before the flush is ``2 - 2^-22``. Product 0 is the only one-sided product, and
its other operand has ``g = 254``, so ``k0 = 2``. Then:

=========  ========================  ========
term       value                     binary16
=========  ========================  ========
T1, T2     0 (M = 0 and r = +0)      0x0000
B0         +0 (zero error)           0x0000
F          2^k0 = 4                  0x4400
G          2 max(B2, F) = 8          0x4800
P          8                         0x4800
E          8                         0x4800
=========  ========================  ========

Release 1.2 gave ``E = 0x0001`` for the same operands, although ``r`` is off by nearly 2.
