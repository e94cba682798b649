Arithmetic
==========

This part of the specification defines, bit for bit, what a tile computes for one
coordinate. The reference model (``model/rtu_model.py``) follows it exactly, and the
testbench compares every output coordinate and every error term with it.

Operands of one coordinate
--------------------------

A transform produces six coordinates, numbered by the coordinate index ``c``:

===  ===========  =====================  ==================  ====================
c    coordinate   vector ``x``           translation ``t``   error terms ``e``
===  ===========  =====================  ==================  ====================
0    origin x     origin (ox, oy, oz)    m(0,3)              (ex, ey, ez)
1    origin y     origin                 m(1,3)              (ex, ey, ez)
2    origin z     origin                 m(2,3)              (ex, ey, ez)
3    direction x  direction (dx, dy, dz) +0                  (ed, ed, ed)
4    direction y  direction              +0                  (ed, ed, ed)
5    direction z  direction              +0                  (ed, ed, ed)
===  ===========  =====================  ==================  ====================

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

Every error term is a binary16 value that bounds the absolute error of its coordinate:
the difference between ``r`` and the exact value of ``sum m_j X_j + t``, where each
true coordinate ``X_j`` lies within ``e_j`` of the stored ``x_j``.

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
    P   = ((B0 (+) B1) (+) (B2 (+) A)) (+) T1
    E   = P (+) T2

* ``mh_j`` is ``|m_j|`` rounded up to 11 significant bits (the least ``k * 2^q`` with
  integer ``k < 2^11`` that is not below ``|m_j|``), in binary32's exponent range. The
  product ``mh_j * e_j`` is exact before its one rounding.
* A zero factor gives ``B_j = +0`` even when the other factor is +Inf. An infinite
  ``m_j`` with nonzero ``e_j``, or an infinite ``e_j`` with nonzero ``m_j``, gives +Inf.
* The error lane uses the flushed operands, so a subnormal ``m_j`` gives ``B_j = +0``
  even against +Inf, and a subnormal ``t`` counts as zero in ``M``.
* The sign bit of an error term is ignored. The unit always writes it as 0.
* An error term read with a NaN encoding is taken as +Inf. Terms never come out as NaN,
  so this arises only from a bank word that was not written by the unit.
* Where ``r`` is an infinity or a NaN, ``E`` is +Inf (0x7c00).
* The order of the additions is part of the definition, because each one rounds.

The outputs carry ``r`` for each coordinate and four error terms: ``E`` of coordinates 0,
1 and 2 as the origin terms, and the largest ``E`` of coordinates 3, 4 and 5 as the
direction term.

Why the bound holds
~~~~~~~~~~~~~~~~~~~

Let ``u = 2^-24``. For a normal result, rounding to nearest gives
``|fl(v) - v| <= u |fl(v)|``. The error of ``r`` against ``m . x + t`` is the sum of the
six roundings, so it is at most ``u (|p0| + |p1| + |p2| + |s1| + |s2| + |r|)``. Rounding is
monotonic and ``2M`` is a binary32 value (or the result overflows), so ``|s1| <= 2M`` and
``|s2| <= 2M``. The first five terms are then at most ``7uM``, below ``T1 = 8uM``, and the
last is ``T2``.

A flushed result is off by less than 2^-126, and there are at most six, so ``A`` covers
them many times over. ``A`` also covers a flushed subnormal translation, and flushed
subnormal ray coordinates as long as ``|m_j| <= 2^100`` (three terms below 2^-26 each).
A flushed matrix element is not covered, because the bound is for the flushed matrix.
For example ``m = 0x007fffff`` and ``x = 0x7f000000`` give ``r = +0`` and ``E = 0x0001``,
while the product before the flush is about 2. The incoming error adds ``sum |m_j| e_j``, which ``B0 + B1 + B2`` bounds from
above because ``mh_j >= |m_j|``. Every sum in the lane rounds upward, so ``E`` is at
least the sum of its terms. An overflow anywhere gives +Inf, which is still a bound.

Example
~~~~~~~

Origin x with row (2, 0, 0, 1), origin (3, 5, 7) and origin errors (2^-10, 0, 0) gives
``p = (6, 0, 0)``, ``s1 = 6``, ``s2 = 1`` and ``r = 7``. Then:

=========  =====================  ========
term       value                  binary16
=========  =====================  ========
T1         6 * 2^-21 = 48 * 2^-24  0x0030
T2         7 * 2^-24              0x0007
B0         2 * 2^-10              0x1800
B0 (+) A   2^-9 rounded up        0x1801
P          after adding T1        0x1803
E          after adding T2        0x1804
=========  =====================  ========

Each sum moves up by whole units of 2^-19, the step of binary16 at 2^-9, because every
addition rounds upward.
