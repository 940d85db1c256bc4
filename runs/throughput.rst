Throughput of the workload run
==============================

The workload run of the top-level testbench sends 32 full atoms (32 neighbors,
20 inside the angular cutoff) back to back and prints the steady-state spacing of
the energy beats as ``FIGURE cycles_per_atom``. The target is 200 cycles an atom
at 16 columns.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - cycles an atom
   * - 50ed71c
     - first full RTL, six derivative slots of ten addresses
     - 266
   * - c0665a7
     - cosine-moment triplet stage, eight slots of eight addresses
     - 221
   * - aedde27
     - radial sums held apart from the angular sums in the output stage
     - 199
   * - 0b5f930
     - one more stage in the triplet stage's moment products, for timing
     - 200

Six slots
---------

An atom holds its derivative slot from the start of its pair stage to the end
of its force scatter: about 157 cycles of pair stage, 200 of triplet stage, 750
in a lane and 160 of scatter, plus the waits for dispatch. At 200 cycles an atom
that is about seven atoms in flight, and six slots held the tile to 266 cycles.
The three-word angular rows of the cosine-moment arithmetic leave a slot at
eight addresses, so the 64 addresses of a macro now hold eight slots.

Output stage
------------

With eight slots the figure was 221. The pair stage holds an atom's radial sums
in a register until the output stage takes them, and the output stage took them
only together with the angular sums, after the triplet stage had finished that
atom. So the next atom's pair stage could not hand over its last words, and its
triplet stage started about 20 cycles after the previous one ended. A holding
register in the output stage takes the radial sums at once. The run then gave
199 cycles, with the triplet stage (200 cycles for 190 triplets and their waits)
and the lanes (733 cycles each, 183 for four) close behind.

    FIGURE lane_columns 16
    FIGURE cycles_per_atom 199

One more pipeline stage in the triplet stage, added for timing at placement,
costs one cycle an atom, so the figure is now exactly at the limit. Any further
stage in that loop must be paid for elsewhere, for example by forwarding the
last row write to remove some of the ten waits an atom.
