Pair stage at five cycles a record
==================================

``nnp_desc`` synthesized to about 253,000 cells, and sign-off of one level fits
this machine up to about 110,000. The pair stage alone came to 65,966 cells. We
synthesized ``nnp_desc_pair`` on its own at 678 ps with the flow's synthesis
script (registers kept, LVT and SLVT) before and after the change.

Budget
------

The stage already took one record every four cycles. Three radial lanes worked
through the 12 functions in four phases, and a separate angular unit formed the
two angular factors in two of the four. An atom of 32 records took 157 cycles
from ``pair_begin`` to ``pair_end``. To find how much slower the stage may be, we
held ``pair_end`` back to a fixed count of cycles after ``pair_begin`` in a
scratch copy and measured with the workload run of the top-level testbench.

.. list-table::
   :header-rows: 1

   * - ``pair_begin`` to ``pair_end``
     - cycles an atom
   * - 157 (unchanged)
     - 200
   * - 170, 180
     - 201
   * - 185, 190, 195
     - 200
   * - 200
     - 202
   * - 205
     - 207
   * - 210
     - 212
   * - 220
     - 222

The triplet stage sets the rate up to about 195 cycles. We did not look into
the one cycle more at 170 and 180. Five cycles a record give 160 cycles of issue
and about 30 of pipeline, which fits. Six cycles a record (about 222) would need
the next atom's records to enter while the last one drains, and two lanes with
the angular unit would save only about 2,600 cells more than three lanes at five
cycles.

Change
------

* A record takes five turns. The three lanes compute the radial functions in
  phases 0 to 3 and the two angular factors in phase 4. An angular factor is
  the radial function of RS 0 with ``fca`` and ``fcap`` for ``fc`` and ``fcp``
  and its EXP argument taken from ``r2``, so the angular unit is gone.
* The root and the reciprocal use two iterative units instead of three. The last
  step of the first unit writes the state of the second, so no step starts
  behind a select.
* The squares and the cubes of the cutoff chain share one multiplier, since
  each used only two of the five turns.
* The unit vector reads its record from the record store a second time, at lane
  stage 8, instead of keeping eight positions in flight. The record buffer is
  released after the last second read.
* The radial sums are the atom info themselves. They are cleared when the output
  stage takes the info, and a record of the next atom waits at the lane output
  until then.
* The lane phase is decoded a cycle ahead, the radial sum to add to is picked a
  cycle ahead, and the exponential keeps one result register for the value
  products and one for the derivative products, all for timing.

A first version held ``pair_begin`` back until the info was taken. The output
stage keeps the previous atom's info until a lane takes its descriptor word, so
the next atom started 9 to 28 cycles late and the workload run gave 206 cycles an
atom. Letting the atom start and holding only its first record at the lane
output brought it back to 200.

Result
------

.. list-table::
   :header-rows: 1

   * - module
     - before (c6dc626)
     - after
   * - ``nnp_desc_pair``
     - 65,966
     - 49,786
   * - ``nnp_desc_pair_lanes``
     - 29,936
     - 29,961
   * - ``nnp_desc_pair_angular``
     - 7,353
     - removed
   * - ``nnp_desc_pair_isqrt``
     - 1,488
     - 954
   * - ``nnp_desc_pair_recip``
     - 1,362
     - 873
   * - registers of ``nnp_desc_pair``
     - 8,915
     - 6,755
   * - worst slack, ideal clocks before repair
     - -119.4 ps
     - -103.3 ps
   * - total negative slack, same
     - -23,404 ps
     - -15,740 ps
   * - slack by the layout estimate
     - +6 ps
     - +4 ps

The submodules were synthesized on their own, and the lanes now carry the
angular factors as well. The unit bench prints the stage's time for a full atom,
and the workload run still gives the target::

    FIGURE pair_cycles_32_records 190 (pair_begin to pair_end, no back-pressure)
    FIGURE lane_columns 16
    FIGURE cycles_per_atom 200

All eight runs of the top-level testbench pass, and the unit benches of the pair
stage (seeds 1 to 5), derivative side, scatter, lane and tile pass. The
mutation check caught 29 of 30 mutants over all modules and 18 of 20 in control
logic. The one survivor in the pair stage removes the reset of ``flow_valid``.
No record enters the flow while reset is held, so the flow empties by itself
during a reset that lasts its 15 stages. We ran the workload with that reset
removed over four seeds and saw no word leave the stage outside an atom. A
shorter reset in mid-atom could still show it.

Open:

* ``nnp_desc`` has not been placed with this stage, so the timing above is the
  synthesis estimate only.
* The stage has about 5 cycles of margin against the triplet stage. A further
  pipeline stage in the pair stage is paid for at the atom rate.
