Lane mutation check, second run
===============================

The lane's mutation check draws 30 mutants over all modules of ``nnp_lane`` and
20 more in its control logic, and runs the tile testbench on the synthesized
lane. At the last full sign-off of the lane (5dadb44) six mutants of the default
draw survived, 24 of 30 against a bar of 26.

We ran ``signoff run signoff/nnp_lane.toml --only mutants -j 4`` twice, first
with the new ``lane_edge`` run as it stood and then after its network was
corrected. Both checks passed, and the bench check (``--only bench``) passed all
twelve items on the final testbench.

Survivors and tests
-------------------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - 11
     - one bit of the leading-one search of the reverse sums inverted
     - caught by ``lane_edge``, whose layer-1 gradient sum of 5 LSB of 2^-24
       leads at bit 2
   * - 13
     - a bit of the normalizing shift of ``fp`` stuck at 0
     - caught by ``lane_edge``, whose layer-2 derivative of 53 LSB of 2^-13 needs
       that bit of the shift
   * - 22
     - bit 0 of ``m + position`` inverted for fraction bit 1 of the column 0 delta
     - survived the first run, whose ``d2[32]`` had fraction bit 1 clear. With
       ``w3[32]`` changed to end in two set bits, the delta leading at bit 6 keeps
       bit 1 and the mutant drops it. Caught in the second run.
   * - 6
     - the column slots also take the layer-1 activations
     - survives, equivalent: layer 2 rewrites every slot before any read
   * - 16
     - every reverse pass, not only the last, ends in the reduce unit
     - survives: the final pass rewrites each value before use, and the gradient
       stream only starts two cycles sooner, a latency the interface leaves open
   * - 17
     - the tree bit of the issued command is also set in ``DRAIN_1``
     - survives, equivalent: that state issues no valid command

The reasons for 6, 16 and 17 are given with the testbench notes.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - all modules (bar 26)
     - control logic (bar 14)
   * - last full sign-off, 5dadb44
     - 24 of 30
     - 20 of 20
   * - with ``lane_edge`` as first written
     - 26 of 30
     - 20 of 20
   * - with the corrected ``d2[32]`` (08d2011)
     - 27 of 30
     - 20 of 20

The ``lane_edge`` run takes about 4 s in Verilator and passes in the four-state
simulator as well. The nine bench runs take 56 s together, above the 40 s
that keeps the gate-level and mutation checks quick. The model's tests pass.
