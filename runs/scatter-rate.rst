Force scatter units shared over passes
======================================

``nnp_desc`` synthesizes to about 238,000 cells against a plan of 75,000, and
sign-off of one level fits this machine up to about 110,000 (A3 in the design
review). We synthesized ``nnp_desc_scatter`` on its own at 678 ps with the
flow's synthesis script (registers kept, LVT and SLVT), once flat and once with
the hierarchy kept for the breakdown. Both gave the same totals. The constraints
for the scatter alone (the clock of the partition, 100 ps on every port) were
kept out of the repository.

Where the cells go
------------------

The busy cycles are those of a workload atom, 32 records of which 20 are in the
angular set. A member record takes six passes (radial, P, Q, D.x, D.y, D.z), and
a record outside the set takes one.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - busy a member record
     - busy an other record
     - busy an atom (of 200)
   * - 16 GM units
     - 17,641
     - 1,984
     - 6
     - 1
     - 132
   * - sum tree
     - 3,505
     - 284
     - 6
     - 1
     - 132
   * - force stage: two 48 x 17 factor products, S and V accumulators, final
       stage of twelve 8 x 16 products and three 66-bit sums
     - 15,333
     - 1,536
     - 6 (products), 1 (final stage)
     - 1 (product by 2^11), 1
     - 132 (100 real products), 32
   * - word queue, 5 x 259 bits
     - 4,434
     - 1,298
     - 
     - 
     - 
   * - output queue, 6 x 103 bits
     - 2,453
     - 621
     - 
     - 
     - 
   * - tag queue, 8 x 13 bits
     - 412
     - 108
     - 
     - 
     - 
   * - scatter top: gradients (1,056 bits), operands, lane values (about
       3,600 cells), two ``Rr`` multipliers, tags along the datapath, control
     - 12,482
     - 2,522
     - 5 (lane values), 1 (``Rr``)
     - 0
     - 100, 20
   * - total
     - 56,260
     - 8,353
     - 
     - 
     - 

The lane-value share comes from a trial netlist with the P, Q and D values
removed. The request port takes 4 requests a member and 1 for any other record,
plus the scan's 32 radial words, 124 an atom. In a copy of the workload run with
counters added, every atom took 132 passes. Where the scatter set the pace, at
the end of the run, the last four atoms took 146 to 149 cycles each: 132 passes,
13 cycles to load the next atom's gradients, and the energy marker.

Budget
------

The GM units cannot be cut. A member needs 92 GM products (12 radial and 16 for
each of five passes), six cycles at 16 units and eight at 12, which would put a
workload atom at 172 cycles of passes before any wait. The units that are idle
most are the final force stage (32 of 200 cycles) and the ``Rr`` multipliers (20
of 200).

The final force stage was the largest cut. We built it for one component a
cycle, four byte products and one 66-bit sum, with records closing at least
three cycles apart. It was bit-exact (all 12 runs of the scatter bench and all
12 of the tile bench passed) and the scatter came to 49,381 cells. The 12
records outside the angular set close one a cycle, though, and the wait added
24 cycles to every atom (170 instead of 146 to 149 at the end of the run). The
workload run gave ``FIGURE cycles_per_atom 205``. With only the spacing, two cycles and the full
final stage, it gave 202. The tile has no cycle to spare at the scatter, so the
final stage still takes a record every cycle.

A polynomial shared between P and the Q and D passes (the sums of degree
``z + 1`` on X or ``z`` on the other moments, scaled by zeta) passed the scatter
bench but saved only 129 cells in the scatter top, and the worst path into the
GM units went from -108.5 to -132.3 ps alone, so it was dropped as well.

Change
------

* The two ``Rr`` values of a member take one multiplier in the two cycles after
  the factor word lands. ``Rr[1]`` is written just in time for the earliest Q
  pass. Two new checks fail when a factor word lands while the multiplier is busy,
  or when a Q or D pass starts before its ``Rr`` is written.
* ``S`` and the three components of ``V`` share one adder, because a pass adds
  to one of them only.
* The factors are coded as radix-4 digits when the pass starts, and the two
  factor products are single radix-4 products. The unit vector of a radial pass
  and the digits of the other passes share one 54-bit field along the datapath.
  The digits get their own register at the last stage, with 2^11 for a radial
  pass, so no select stands between them and the product.

The scatter benches held reset for five and six cycles, and the design's checks
arm only after eight, so no check of the scatter had run there. They now hold it
for ten. Every check holds on the design, and copies with ``Rr[1]`` written a
cycle late, or with the multiplier held busy, fail on the new checks as well as
on the force beats.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - before (2a13b96)
     - after
   * - ``nnp_desc_scatter``, cells
     - 56,260
     - 54,158
   * - registers
     - 8,353
     - 8,117
   * - ``nnp_desc_scatter_force``
     - 15,333
     - 13,946
   * - scatter top
     - 12,482
     - 11,473
   * - worst slack, alone, ideal clocks before repair
     - -72.5 ps
     - -115.8 ps
   * - ``nnp_desc``, cells
     - 237,928
     - 232,222
   * - ``nnp_desc``, registers
     - 36,924
     - 36,688
   * - ``nnp_desc``, worst slack and total negative slack
     - -235.5 ps, -467,517 ps
     - -234.8 ps, -503,724 ps

The other modules moved by less than 350 cells each, with their RTL unchanged.
Inside ``nnp_desc`` the paths that the change touched got shorter: the factor
products from -182.8 to -170.9 ps, the ``Rr`` write from -104.9 to -63.9 ps and
the ``S`` accumulator from -84.0 to -75.1 ps. The worst scatter path, the lane
values into the GM units, is unchanged RTL and went from -193.0 to -234.8 ps in
the new netlist, and the worst path alone (the final stage's byte products) from
-72.5 to -115.8 ps. We take both for the spread of synthesis, but the
placement has not confirmed it.

The scatter bench passes all 12 runs (back end and partition, seeds 1 to 4) with
the same figures as before::

    FIGURE scatter_latency_full_atom 164 (latency 4), 230 (latency 12)
    FIGURE scatter_cycles_per_full_atom 159 (latency 4), 226 (latency 12)

The tile bench passes 12 of 12 runs, and the workload run gives
``FIGURE cycles_per_atom 200``. The four-state reset check of ``nnp_desc`` passes
with no unknown control output from cycle 2 on.

Open:

* The cut is 2,102 cells alone and 5,706 in ``nnp_desc``, far from what A3 needs.
  The scatter has no spare cycle in the workload, so a larger cut needs the
  gradients of the next atom loaded while the last passes run (13 cycles an
  atom), or a faster stage elsewhere.
* Not run: placement, gate-level simulation, the mutation check and the
  equivalence check. The pair, derivative, lane and tile unit benches do not
  include the scatter and were not run.
