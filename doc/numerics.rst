Numerics
========

The tile computes Behler-Parrinello symmetry functions, an element-specific
64-48-48-1 network and its gradient, and the forces that follow. Every step below
is integer arithmetic, and the RTL and the reference model (``model/nnp_model.py``)
give the same bits. Shifts are arithmetic, so ``>>`` rounds toward minus
infinity. ``clamp16`` limits to -32768..32767 and ``clamp32`` to the signed 32-bit
range.

Descriptors
-----------

There are 64 descriptors. Descriptor ``12 e + k`` (``e`` = 0 to 3, ``k`` = 0 to
11) is radial function ``k`` over the neighbors of element ``e``. Descriptor
``48 + m`` is angular function ``m``.

Cutoff and exponential
~~~~~~~~~~~~~~~~~~~~~~

The cutoff function is ``fc = (1 - r^2 / Rc^2)^3`` inside the cutoff. It needs no
square root and has a continuous first derivative at Rc.

The exponential ``EXP(a)`` takes ``a >= 0`` with LSB 2^-12 and returns
``exp(-a)`` with LSB 2^-16, by a table of 257 entries and linear interpolation::

    T[i] = floor(65536 * exp(-i / 16) + 0.5)      i = 0 .. 256
    EXP(a) = 0                                     if a >= 65536
    EXP(a) = T[i] - (((T[i] - T[i + 1]) * f) >> 8) with i = a >> 8, f = a & 255

Pair stage
~~~~~~~~~~

For each stored record, with ``dx``, ``dy``, ``dz`` from the record and the
parameters of :doc:`interface`, all of which are unsigned::

    r2   = dx*dx + dy*dy + dz*dz                  LSB 2^-24
    x    = (r2 * INV_RC2) >> 28                   LSB 2^-16
    in_rad = r2 >= 2^22 and x < 65536             records nearer than 0.5 A are ignored
    xa   = (r2 * INV_RCA2) >> 28
    in_ang = in_rad and xa < 65536

The angular set is the first 20 stored records, in record order, with ``in_ang``.
A 21st such record is left out of every angular sum and sets
``overflow_angular``. For each record with ``in_rad``::

    y    = 65536 - x
    y2   = (y * y) >> 16
    fc   = (y2 * y) >> 16                         LSB 2^-16
    r    = isqrt(r2)                              LSB 2^-12, floor of the root
    inv_r = 2^28 // r                             LSB 2^-16
    ux   = (dx * inv_r) >> 14                     LSB 2^-14; uy, uz alike
    ir   = inv_r >> 4                             LSB 2^-12
    w    = (y2 * r) >> 12
    fcp  = -((6 * w * INV_RC2) >> 20)             d fc / d r, LSB 2^-16

For ``k`` = 0 to 11, with ``ETA = RAD_ETA[k]`` and ``RS = RAD_RS[k]``::

    t    = r - RS
    e    = EXP((ETA * t * t) >> 24)
    g[k] = (e * fc) >> 16                         LSB 2^-16
    h    = fcp - ((2 * ETA * t * fc) >> 24)
    dg[k] = clamp16((e * h) >> 21)                d g / d r, LSB 2^-11

The angular terms have their own cutoff at Rca, so the energy stays continuous
when a neighbor crosses the angular cutoff. For a record in the angular set::

    ya   = 65536 - xa
    ya2  = (ya * ya) >> 16
    fca  = (ya2 * ya) >> 16
    wa   = (ya2 * r) >> 12
    fcap = -((6 * wa * INV_RCA2) >> 20)

and for ``a`` = 0, 1 with ``ETA = ANG_ETA[a]``::

    ea   = EXP((ETA * r2) >> 24)
    R[a] = min((ea * fca) >> 16, 65535)           LSB 2^-16
    ha   = fcap - ((2 * ETA * r * fca) >> 24)
    Rp[a] = clamp16((ea * ha) >> 21)              d R / d r, LSB 2^-11

The radial sums are ``GR[12 e + k] = sum of g[k]`` over the records with
``in_rad`` whose element is ``e``. A record without ``in_rad`` contributes nothing
and gets a zero force.

Triplet stage
~~~~~~~~~~~~~

Angular function ``m = 8 a + 4 l + z`` (``a``, ``l`` = 0, 1 and ``z`` = 0 to 3)
has ``eta = ANG_ETA[a]``, ``lambda = +1`` for ``l = 0`` and ``-1`` for ``l = 1``,
and ``zeta = z + 1``. Its term for the triplet of members ``j`` and ``k`` is
``P_m(c) R_j[a] R_k[a]`` with ``P_m(c) = 2^(1 - zeta) (1 + lambda c)^zeta`` and
``c`` the cosine of the angle between them.

``P_m`` is a polynomial of degree ``zeta`` in ``c``, so the triplet stage does not
evaluate the 16 functions. It accumulates moments, sums of ``c^n`` times the
radial factors for ``n`` = 0 to 4, and the functions and their derivatives are
formed from the moments once an atom or a record is complete. A triplet then costs
about 80 multiplies instead of about 230. With ``C(n, i)`` the binomial
coefficient, the polynomial coefficients are::

    P_m(c)       = 2^-z * sum over n = 0 .. zeta     of  lambda^n C(zeta, n) c^n
    c * P_m'(c)  = 2^-z * sum over n = 1 .. zeta     of  lambda^n zeta C(zeta - 1, n - 1) c^n
    P_m'(c)      = 2^-z * sum over n = 0 .. zeta - 1 of  lambda^(n + 1) zeta C(zeta - 1, n) c^n

For every pair ``j < k`` of the angular set, by index ``j`` in the outer loop and
``k`` in the inner loop::

    c    = (ux_j*ux_k + uy_j*uy_k + uz_j*uz_k) >> 14, limited to -16384..16384
    cp[0] = 16384;  cp[1] = c;  cp[2] = (c*c) >> 14
    cp[3] = (cp[2]*c) >> 14;  cp[4] = (cp[2]*cp[2]) >> 14          LSB 2^-14

For ``a`` = 0, 1 and ``n`` = 0 to 4::

    RR     = (R_j[a] * R_k[a]) >> 16
    Z[a][n] += (cp[n] * RR) >> 14                   descriptor moment, LSB 2^-16
    xk[n]  = (cp[n] * R_k[a]) >> 14                 LSB 2^-16
    xj[n]  = (cp[n] * R_j[a]) >> 14

Row ``j`` takes the terms ``xk[n] >> 6`` for ``X[a][n]`` and, for ``n`` = 0 to 3
and each of x, y and z, ``(xk[n] * u_k) >> 20`` for ``Y[a][n]``. Row ``k`` takes
``xj[n] >> 6`` and ``(xj[n] * u_j) >> 20`` alike. All have LSB 2^-10.

The angular sums are formed from the moments after the atom's last triplet::

    GA[m] = (sum over n = 0 .. zeta of lambda^n C(zeta, n) Z[a][n]) >> z

Derivative rows
~~~~~~~~~~~~~~~

Each member ``i`` of the angular set has a row of 48 16-bit values in three
words of 16:

.. list-table::
   :header-rows: 1

   * - values
     - content
   * - 0 to 9
     - ``X[a][n]`` at ``5 a + n``, signed, LSB 2^-10
   * - 10 to 33
     - ``Y[a][n].c`` at ``10 + 12 a + 3 n + c`` (c = 0, 1, 2 for x, y, z), signed,
       LSB 2^-10
   * - 34, 35
     - ``Rp[0]``, ``Rp[1]`` of member ``i``
   * - 36, 37
     - ``R[0]``, ``R[1]`` of member ``i``
   * - 38
     - ``ir`` of member ``i``
   * - 39 to 47
     - zero

``X`` and ``Y`` start at zero. The order of the additions is part of the result,
because each store saturates:

* In the inner loop, triplet ``(j, k)`` adds row ``k``'s terms to row ``k`` at
  once, each by ``clamp16(row + term)``.
* The terms of row ``j`` in loop ``j`` are summed without limit, and the sums are
  added to row ``j`` by ``clamp16`` once, after the last triplet of loop ``j``.

Every row of the angular set is written at least once, with its member's ``Rp``,
``R`` and ``ir``, also when the set has one member and no triplet.

The derivative of angular function ``m`` by the position of member ``j`` is
``u_j (R'_j P(X) - (R_j / r_j) Q(X)) + (R_j / r_j) D(Y)``, where ``P``, ``Q`` and
``D`` apply the coefficients of ``P_m``, ``c P_m'`` and ``P_m'`` to the moments of
row ``j`` (see Force scatter).

Descriptor word
~~~~~~~~~~~~~~~

The sums become BF16 by ``FIX2BF(GR, 16)`` and ``FIX2BF(GA, 16)``. ``FIX2BF(v, L)``
converts an integer with LSB ``2^-L`` by truncation::

    0 if v == 0
    p    = bit length of |v|, less 1
    frac = (|v| >> (p - 7)) & 127  if p >= 7,  else (|v| << (7 - p)) & 127
    exp  = p - L + 127
    sign bit = v < 0
    the whole word is 0 if exp <= 0; exp = 254 and frac = 127 if exp >= 255

Network
-------

Each lane holds four networks, one for each element, and runs the one of the
center atom's element. Weights, activations and gradients are BF16. Values whose
exponent field is 0 are taken as zero. Products are exact and are added in a
signed fixed-point accumulator of 48 bits with LSB 2^-24::

    MUL(a, b): zero if either exponent field is 0, else
               mag = (128 | frac_a) * (128 | frac_b),  sh = exp_a + exp_b - 244
    ALIGN    : mag << min(sh, 24) if sh >= 0, else mag >> -sh (0 if -sh >= 16),
               negated if the signs differ

A product of magnitude 2^16 or more is out of range and is scaled wrongly by the
cap on the shift. The accumulator wraps at 48 bits. The activation works on the accumulator::

    z   = clamp16(acc >> 11)                      LSB 2^-13
    f   = 8192, fp = 0                            if z >= 16384
    f   = -8192, fp = 0                           if z <= -16384
    f   = z - ((z * |z|) >> 15), fp = 8192 - (|z| >> 1)   otherwise

``f(z) = z - z|z|/4`` is odd, saturates at 1 for ``|z| >= 2``, and has the
continuous derivative ``fp``. Both are kept as ``FIX2BF(f, 13)`` and
``FIX2BF(fp, 13)``.

Forward pass, with ``x`` the 64 descriptors:

* Layer 1, neuron ``n`` of 48: ``acc = ALIGN(MUL(b1[n], 1.0)) + sum over i of
  ALIGN(MUL(w1[i][n], x[i]))``, then ``h1[n]``, ``fp1[n]``.
* Layer 2 alike from ``h1``, giving ``h2`` and ``fp2``.
* Layer 3: ``acc = ALIGN(MUL(b3, 1.0)) + sum over j of ALIGN(MUL(w3[j], h2[j]))``.
  The energy is ``clamp32(acc >> 8)``, LSB 2^-16.

Reverse pass:

* ``d2[j] = FIX2BF(ALIGN(MUL(w3[j], fp2[j])), 24)``.
* ``g1[i] = FIX2BF(sum over n of ALIGN(MUL(w2[i][n], d2[n])), 24)`` and
  ``d1[i] = FIX2BF(ALIGN(MUL(g1[i], fp1[i])), 24)``.
* ``grad[i] = FIX2BF(sum over n of ALIGN(MUL(w1[i][n], d1[n])), 24)`` for the 64
  inputs.

Since every product is aligned before it is added and the sums are exact, the
order of the additions does not change the result.

Weight packing
~~~~~~~~~~~~~~

With ``C`` multiply columns, a logical word holds ``C`` weights of one input for
``C`` consecutive neurons, weight ``c`` at bits ``16 c + 15 : 16 c``. With
``passes = 48 / C``, element ``e``'s logical words are, in order:

.. list-table::
   :header-rows: 1

   * - group
     - logical word
     - holds
   * - L1
     - ``64 p + i``
     - ``w1[i][C p + c]``
   * - L2
     - ``64 passes + 48 p + i``
     - ``w2[i][C p + c]``
   * - L3
     - ``112 passes + q``
     - ``w3[C q + c]``
   * - B1
     - ``113 passes + p``
     - ``b1[C p + c]``
   * - B2
     - ``114 passes + p``
     - ``b2[C p + c]``
   * - B3
     - ``115 passes``
     - ``b3`` at ``c = 0``, the rest zero

Here ``i`` is the input, ``p`` and ``q`` run over ``passes``, and ``c`` over the
columns.

The logical words are packed without gaps from bit 0 of physical word
``346 e``, logical word ``n`` at bit ``16 C n``. At 16 columns each logical word
is one physical word, and element ``e`` uses words ``346 e`` to ``346 e + 345``.
A bit ``b`` of physical word ``w`` lies in SRAM ``2 (w / 256) + (b / 128)`` at
row ``w % 256``.

Force scatter
-------------

``GM(g, v, L)`` multiplies a BF16 gradient ``g`` by an integer ``v`` with LSB
``2^-L`` and gives LSB 2^-16::

    zero if exp_g == 0 or v == 0
    p  = |v| * (128 | frac_g),  sh = exp_g - 134 - L + 16
    p << min(sh, 16) if sh >= 0, else p >> -sh; negated if the signs differ

For record ``j`` of element ``e`` with ``in_rad``::

    s  = sum over k of GM(grad[12 e + k], dg[k], 11)

If the record is a member of the angular set, its row gives ``X``, ``Y``, ``Rp``,
``R`` and ``ir``. For each angular function ``m = 8 a + 4 l + z``, with
``zeta = z + 1`` and ``lambda``, and with ``g = grad[48 + m]``::

    PX   = sum over n = 0 .. zeta     of lambda^n C(zeta, n) X[a][n]
    QX   = sum over n = 1 .. zeta     of lambda^n zeta C(zeta - 1, n - 1) X[a][n]
    DY.c = sum over n = 0 .. zeta - 1 of lambda^(n + 1) zeta C(zeta - 1, n) Y[a][n].c
    SP[a] += GM(g, PX, 10 + z);  SQ[a] += GM(g, QX, 10 + z)
    VD[a].c += GM(g, DY.c, 10 + z)

and then, for ``a`` = 0, 1::

    Rr[a] = min((R[a] * ir) >> 13, 65535)                 R / r, LSB 2^-15
    s    += ((SP[a] * Rp[a]) >> 11) - ((SQ[a] * Rr[a]) >> 15)
    V.c  += (VD[a].c * Rr[a]) >> 15

``V`` is zero for a record outside the angular set. The force is::

    F.c = clamp32(-(((clamp32(s) * u.c) >> 14) + V.c))

The sums are exact. A record without ``in_rad`` has ``F = 0``.
