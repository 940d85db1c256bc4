Force scatter reads at the atom rate
====================================

With the arbitration of A4, the atom credits of A5 and the shared scatter units,
the workload run of the tile testbench gave 215 cycles an atom at 16 columns,
and the sign-off goal failed::

    PASS  bench        12 of 12 items passed, 61 s
    FAIL  goals        0 of 1 items passed, 0 s
            fail atom_cycles_at_16_columns: 215 (at most 200)

Where the cycles go
-------------------

We put probes in a copy of the RTL outside the repository and logged, for every
atom of the workload run, the cycles in which each stage worked, waited for the
stage after it or waited for the stage before it. The figures below are means
over atoms 9 to 39 of the 48, the steady state that the testbench measures.

.. list-table::
   :header-rows: 1

   * - stage
     - before
     - after
   * - pair stage
     - 190 busy, 4 waiting for a per-pair buffer, 15 for a derivative slot
     - 190 busy, 9 waiting for a per-pair buffer
   * - triplet stage
     - 190 issues, 10 own waits, 9 waiting for the pair stage
     - 190 issues, 10 own waits
   * - descriptor output and dispatch
     - 10 converting, 2 to send, no wait for a lane
     - same
   * - lanes, four in rotation
     - 733 busy, 106 idle in each turn of four atoms
     - 733 busy, 67 idle
   * - dispatch to the last gradient beat
     - 1,065
     - 766
   * - scatter request port
     - 124 requests, 84 waits for the triplet stage, 3 for radial writes, 4 idle
     - 92 requests, 75 waits for the triplet stage, 3 for radial writes, 31 idle
   * - scatter passes
     - 132 passes, 40 without a word, 13 loading gradients, 30 waiting for the
       next atom's reads
     - 132 passes, 32 without a word, 35 waiting for the lanes' gradients
   * - derivative slot held, pair start to scatter release
     - 1,675
     - 1,352
   * - energy beats apart
     - 215
     - 200

No lane ever waited for a descriptor credit or for its gradient buffer, and the
output stage never waited for a lane. The lanes run at 733 cycles for four
atoms and set nothing.

Cause
-----

The force scatter set the pace through its request port into the derivative
buffer. It has one request register and issues in order. A request waits
while the triplet stage holds the group of three macros that it needs, and the
triplet stage reads or writes a row in about two of the four groups in an
average cycle. Besides the 92 words that its passes use, the scatter read all
32 radial words of the next atom ahead only for their member bits, which set
the order of the run. So the port carried 124 requests and about 87 waits an
atom, 215 cycles in all.

The slower scatter left the gradients waiting in the lanes, so every atom held
its derivative slot about 320 cycles longer. From the 22nd atom on, all eight
slots were taken and the pair stage waited for one, after which the triplet
stage waited for the pair stage. At the end of the run the triplet stage is idle
and the scatter gets every macro, which is why it showed 146 to 149 cycles an
atom there.

Fix
---

* The derivative buffer controller keeps the member bit of every radial word,
  32 bits for each of the eight slots, as the pair stage writes the word.
* The scatter takes an atom's 32 bits from the controller together with the
  atom from the dispatch queue. The slot is not freed before the scatter has
  taken them, and all radial words of an atom are written before it is
  dispatched.
* The scan of the next atom is gone, with its record counter, its pending count
  and seven bits of every tag. The next atom waits only for the run engine to
  finish the one before.

The ports of every partition are unchanged, and so are the words that the
scatter reads and the order in which it reads them, so every force beat is
bit-exact. Synthesis was not run. The change adds 256 flops of member bits and
a 32-bit 8-to-1 select in the controller, and removes about 65 flops from the
scatter.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - before (8d20bca)
     - after
   * - ``FIGURE cycles_per_atom``, workload run
     - 215
     - 200
   * - scatter requests an atom
     - 124
     - 92
   * - ``FIGURE scatter_cycles_per_full_atom``, scatter bench, latency 4 and 12
     - 159, 226 (*Force scatter units shared over passes*, Result)
     - 159, 214 to 217

The sign-off run of the tile's bench and goals::

    PASS  bench        12 of 12 items passed, 63 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: bench_lane_columns=16 bench_cycles_per_atom=200 atom_cycles_at_16_columns=200

The bench of ``nnp_desc`` through the tile passes 12 of 12 items with the same
figure. The scatter unit bench passes 12 of 12 runs, the derivative unit bench
passes with seeds 1 to 3, and the four-state reset check of ``nnp_desc``
passes with all control outputs known from cycle 2. The derivative bench now
checks the member bits of every atom against its radial words. A copy that keeps
bit 242 instead of 243 fails that check 534 times.

The triplet stage now sets the rate at exactly 200 cycles, as the
specification plans. The scatter's port has about 30 idle cycles an atom.

Not run: synthesis and placement of ``nnp_desc``, the mutation check, coverage,
gate-level simulation and equivalence. The tile unit bench uses a stand-in for
``nnp_desc`` and was not run. The probes and their scripts are not in the
repository.
