First synthesis and the column count
====================================

We synthesized every level at full size at 678 ps at SS with the flow's
synthesis script (registers kept, LVT and SLVT, macros as black boxes) to size
the outlines and choose ``LANE_COLUMNS``.

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - cells
     - registers
     - note
   * - ``nnp_lane`` at 16 columns
     - aedde27
     - 40,304
     - 9,472
     - 36,536 in the lane's own trial run
   * - ``nnp_desc``, direct angular arithmetic
     - 50ed71c
     - about 365,000
     - 52,400
     - triplet stage about 272,000
   * - ``nnp_desc``, cosine moments
     - aedde27
     - 247,939
     - 36,024
     - pair stage 59,696, derivative side 91,654
   * - ``nnp_tile``, own cells
     - aedde27
     - 7,825
     - 2,713
     - partitions as black boxes

Column count
------------

A lane at 16 columns, the largest count that one 256-bit read feeds, comes to
about 40,000 cells, under the 48,000 planned. So ``LANE_COLUMNS`` stays at 16, the
supported count nearest the plan. Smaller counts would only slow the tile (267
cycles an atom at 12, 400 at 8).

Descriptor partition
--------------------

The first full synthesis of ``nnp_desc`` gave about 365,000 cells, five times
the plan. The triplet stage evaluated 16 angular functions and 96 derivative
components every cycle, about 230 multipliers of up to 17 bits, and one such
multiplier costs 460 to 760 cells in this library. We changed the arithmetic
(see the design review, A1): with zeta from 1 to 4 each angular function is a
polynomial in the cosine, so the triplet stage now keeps moments and the force
scatter applies the coefficients. That took the derivative side from about
272,000 to 91,654 cells, and the partition to 247,939.

Open:

* ``nnp_desc`` is still 3.3 times its 75,000-cell estimate, and above the
  150,000 cells of its sign-off limits file. Sign-off of one level fits this
  machine up to about 110,000 cells. The next step is narrower products in the
  triplet stage and fewer GM units in the force scatter, which need a change of
  the arithmetic.
* The outline of ``nnp_desc`` follows from 60% utilization, 239 um wide instead
  of about 108, so the tile is 1.64:1 instead of near 1.4:1.
