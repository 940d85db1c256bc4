Reference model
===============

The reference model in ``model/`` computes what the tile returns for a stream of
atoms, with Python integers and in the order of operations written in the
*Numerics* page. Its output beats are the expected values of the top-level
testbench, so the RTL must match them bit for bit. A floating-point reference
computes the same symmetry functions, network and forces in double precision and
bounds the error that the integer arithmetic adds.

Integer model
-------------

``model/nnp_model.py`` holds one function for each step of the *Numerics* page.
Every shift is Python's ``>>``, which is the arithmetic shift that page means, and
no intermediate is limited except where the page limits it.

.. list-table::
   :header-rows: 1

   * - function
     - result
   * - ``exp_neg(a)``, ``fix2bf(v, L)``
     - ``EXP`` and ``FIX2BF``
   * - ``pair_stage(records, params)``
     - one ``PairRecord`` per stored record (both cutoffs, unit vector, ``g``,
       ``dg``, ``R``, ``Rp``), the angular set, ``overflow_angular`` and ``GR``
   * - ``PairRecord.radial_word()``
     - the 256-bit radial derivative word
   * - ``angular_function(m)``
     - ``a``, ``z`` and the integer coefficients of ``P_m``, ``c P_m'`` and ``P_m'``,
       each times ``2^z``
   * - ``triplet_stage(pairs)``
     - the moments ``Z``, ``GA`` and the 48-value row of every angular member
       (``X``, ``Y``, ``Rp``, ``R``, ``ir``)
   * - ``angular_row_words(triplets, i)``
     - the three 256-bit row words of member ``i``
   * - ``descriptors()``, ``descriptor_word()``
     - the 64 BF16 descriptors and the 1,024-bit word
   * - ``lane(x, network)``
     - energy, the 64 gradients and every activation of the forward and reverse
       passes
   * - ``grad_beats(lane_result)``
     - the five gradient beats of the lane
   * - ``force_scatter(pairs, triplets, grad)``
     - one force per stored record, with the angular part read from the member's
       row
   * - ``run_atom()``, ``run_tile()``
     - one atom, or a list of atoms with a weight image, as output beats
   * - ``atom_beats()``, ``parse_atom_beats()``
     - the atom stream, and its framing rules in reverse

The radial derivative word of a record without ``in_rad`` is zero except for its
element. The RTL may store other values there, because the force scatter never
reads them.

``model/pack.py`` converts float weights to BF16 by round-to-nearest-even, with
subnormals stored as zero. It packs an element into its 346 physical words for 6,
8, 12 or 16 columns, unpacks them, and builds the AXI write list. Each physical
word is written half 0 then half 1, quarters 0 to 3 of each, in word order. The
same module replays a write list into parameter registers and a weight image, as
the tile does.

For debugging, ``python3 -m model.dump tests/cases/mixed`` prints every
intermediate value of every atom of a case, with the radial words, row words,
descriptor word and gradient beats in hex, and marks each output beat that differs
from ``forces.hex``. ``--tag``, ``--columns``, ``--params`` and ``--forces`` select
one atom, a packed image, a second parameter file and another set of expected
beats.

Float reference
---------------

``model/nnp_float.py`` uses the parameters and BF16 weights that the tile holds,
turned into floats, and the exact functions (``exp``, square root and the cubic
cutoffs at Rc and Rca). It evaluates each angular function directly as
``2^(1 - zeta) (1 + lambda cos)^zeta R_j R_k`` summed over the pairs ``j < k``,
with ``zeta`` from 1 to 4, and does not use the moments. It applies the same
record limit, the same 0.5 Å and cutoff tests and the same angular set. It has no
saturation and no rounding. Forces come from the analytic chain rule, and a
central difference of its energy with a step of 1e-5 Å checks them.

The moments themselves are checked in exact rational arithmetic. For random sets
of one to six members with rational unit vectors, distances and radial factors,
the sums and derivatives formed from ``Z``, ``X`` and ``Y`` with the coefficients
of ``angular_function`` equal the direct sums and their chain-rule derivatives
for all 16 functions.

Accuracy
--------

We measured the integer model against the float reference over every atom of the
committed cases (55 atoms). No row saturates in any of them. One atom of the
``edge`` case holds 20 neighbors in a narrow cone at 0.55 to 0.8 Å. Its
cosines are 1 - 0.0037 on average, and the integer cosine is high by 1.8e-4 on
average (about 3 LSB) because the unit vectors of such short distances come out
slightly longer than 1. Its ``lambda = -1``, ``zeta = 1`` descriptor is therefore
0.030 low out of 0.596. The descriptor limit has a second term for this, 2^-12
of the sum of ``R_j R_k`` over the atom's triplets, and the cone atom uses about
0.6 of it. The cone's twin, with the members spread over both sides of the
center, gives the largest energy error, and no other atom exceeds 0.012 eV.

.. list-table::
   :header-rows: 1

   * - quantity
     - largest error measured
     - limit enforced by the tests
   * - descriptor
     - 2^-7 of its value plus 1.3e-4, except the cone atom
     - (2^-7 + 2^-10) of its value plus 5e-4, and for an angular descriptor
       2^-12 of the sum of ``R_j R_k``
   * - angular descriptor of the cone atom
     - 0.030 (5.0% of its value)
     - as above
   * - energy
     - 0.028 eV (mean 0.005 eV)
     - 0.05 eV
   * - force component
     - 0.015 eV/Å, with forces up to 1.06 eV/Å
     - 0.02 eV/Å plus 3% of the atom's largest force
   * - float force against central difference
     - 3.9e-10 eV/Å
     - 1e-6 eV/Å
   * - energy step of the integer model at Rca
     - 0 eV
     - 0.005 eV
   * - energy step of the float reference at Rca
     - 5.3e-10 eV
     - 1e-6 eV

Truncation of the descriptors to BF16 dominates. It takes up to 2^-7 of each
value, always toward zero, so the energy error is a bias more than noise. The
largest force error is 0.32 of its limit. No product in any case comes near the
cap on the left shift. The largest shift is 11 in ``ALIGN``, against a cap of 24,
and -3 in ``GM``, against 16.

``python3 -m model.accuracy`` prints these figures again.

Observed properties of the arithmetic
-------------------------------------

The derivative rows cannot saturate. A row value adds one term of at most 1,024
LSB for each of the other 19 members, so it stays below 19,456 of the range of
32,767, and the saturation order in the *Numerics* page never changes a result.
Row values reach 9.1 in the workload and 17.4 in the cone atom, against a range of
32, and the moment ``Z[a][0]`` reaches 38 in the workload and 160 in the cone
atom.

The ``lambda = -1`` sums at ``zeta`` = 3 and 4 nearly cancel when two members are
almost collinear, and ``GA`` can then come out at -1 LSB. A single triplet with
``c`` = 16347 and ``RR`` = 60028 gives ``Z`` = 60028, 59892, 59756, 59621, 59485
and ``GA[6] = GA[7] = -1``. None of the committed atoms has a negative ``GA``.

The angular functions have their own cutoff ``fca`` at Rca, so ``R`` and ``Rp``
fall to zero there and the energy and forces are continuous when a neighbor
crosses Rca. In the integer model ``fca`` is exactly 0 once ``xa`` exceeds 65280
(``ya2`` is 0 for ``ya`` below 256), which is the last 0.008 Å inside Rca = 4 Å.
A member that leaves the angular set there changes no angular sum.

The energy step at Rca in the table is measured on the 16 workload atoms. The
first angular member of each is placed on the x axis at the last integer position
inside Rca and at the next one, and in the float reference at 1e-9 of Rca either
side. The tests repeat this on eight workload atoms, and at Rca = 5 Å on eight
random atoms with 14 members. Moving the first member of the first workload atom
from 3.9995 Å to 4.0005 Å leaves the integer energy unchanged and moves the float
energy by 3.8e-5 eV.

Two steps remain, and both are part of the arithmetic:

* A record crossing the 0.5 Å limit. Moving the first member of the first
  workload atom from 0.4995 Å to 0.5005 Å steps the energy by 0.047 eV (0.049 eV
  in the float reference).
* A member leaving a full angular set, which lets the 21st candidate in.

Test vectors
------------

``tests/cases/gen_cases.py`` writes every case from fixed seeds, and the files it
writes are committed beside it. The parameters are Rc = 6 Å (``INV_RC2`` 29127),
Rca = 4 Å (``INV_RCA2`` 65536, which needs 17 bits), 12 radial functions with
``RS`` from 0.5 to 5.5 Å and ``ETA`` from 6 down to 2 Å^-2, and ``ANG_ETA`` 0.01
and 0.05 Å^-2. Each
element has its own random network. Layer 1 is drawn with a fan-in scale divided
by the typical size of its input (3 for radial and 40 for angular descriptors),
so that most neurons stay in the active range of the activation. Biases are
drawn with a standard deviation of 0.1 (0.5 for the output). Neighbors are placed
at random directions and distances from 0.9 to 5.9 Å unless a case says otherwise.

.. list-table::
   :header-rows: 1

   * - case
     - elements loaded
     - AXI writes
     - atom beats
     - output beats
     - content
   * - ``workload``
     - 0
     - 2,784
     - 144
     - 528
     - 16 atoms with 32 neighbors, exactly 20 inside Rca
   * - ``mixed``
     - 0 to 3
     - 11,088
     - 60
     - 192
     - 12 atoms of every element with 0 to 32 records, records nearer than 0.5 Å,
       at the center and beyond Rc
   * - ``overflow``
     - 0
     - 2,784
     - 78
     - 241
     - 33 and 63 records, 21 and 23 angular candidates, each followed by a
       normal atom
   * - ``reset``
     - 1
     - 2,784
     - 51
     - 176
     - 8 atoms of 1 to 32 records, for runs with resets
   * - ``param_change``
     - 2
     - 2,784
     - 26
     - 89
     - 4 atoms before and after the 16 parameter writes of ``axi_b.hex``, which
       set Rca = 5 Å (``INV_RCA2`` 41943)
   * - ``edge``
     - 0, 1, 3
     - 8,320
     - 30
     - 96
     - records on the integer boundaries of 0.5 Å, Rca and Rc, extreme
       coordinates, collinear members, cones of close members, and two atoms
       with one member one LSB inside and outside Rca

Every case folder contains these files:

* ``axi.hex``: one write a line, 13 hex digits ``{addr[19:0], data[31:0]}``, the
  parameter writes then the weight writes packed for 16 columns, ended by a line
  with address ``FFFFF``. ``axi_c6.hex``, ``axi_c8.hex`` and ``axi_c12.hex`` hold
  the same load for the other column counts. The files contain no ``CTRL``
  write, so the testbench sets ``HOLD`` and waits for ``IDLE`` before the load
  and clears ``HOLD`` after it.
* ``atoms.hex``: one beat a line, 65 hex digits, with bit 256 ``atom_first`` and
  bits 255:0 the data. The line after the last beat has bit 259 set.
* ``forces.hex``: the expected output beats, 33 hex digits, with bit 128
  ``force_first`` and bits 127:0 the data. The line after the last beat has bit
  131 set.
* ``meta.txt``: counts, flags and energy of each atom.

The ``param_change`` case also has ``axi_b.hex`` and ``forces_b.hex``, the second
parameter set and the beats of the same atoms under it. In ``reset``,
``forces.hex`` assumes that every atom completes, and the testbench removes the
atoms that a reset cuts.

Running
-------

.. code-block:: sh

   python3 tests/cases/gen_cases.py          # rewrite every case
   python3 -m pytest model/                  # 40 tests, about 15 s

The tests check the primitives against worked values, packing and unpacking at
every column count, the word layout at 16 columns, the parameter registers, the
AXI write list, framing, the moments against the direct sums in rational
arithmetic, the layout of the row words, the accuracy limits above, the energy
step at Rca, and that the committed vectors are exactly what the generator
writes.
