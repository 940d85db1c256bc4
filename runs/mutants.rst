Mutation check of the testbench
===============================

The sign-off mutation check draws 30 mutants over all modules and 20 more in
control logic, reads the RTL through a synthesis front end, and runs the
testbench on each.

First run
---------

With no mutant on, the workload run failed on the RTL as the front end reads
it, while it passed in Verilator::

    error run: with no mutant on, run test=workload of nnp_tile_tb does not pass
    on the RTL as Yosys reads it: BENCH FAIL: 1056 errors

We read one module at a time through the front end and put it back among the
others' RTL. Only ``nnp_desc_output`` failed: its descriptor word kept its first
16 bits and lost the rest. The word was written as
``word[128*b_group + 16*n +: 16] <= bf16[n]``, a part-select whose base is a
signal on the left of a non-blocking assignment, which that front end
mishandles. The weight staging register in ``nnp_tile_regs`` had the same form.
Both now select by comparison with a loop constant (fe5b188).

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - outcome
   * - 17
     - ``u_axi.req_strb[2]`` stuck at 1
     - caught after the axi run wrote with strobe 0xB (c156a5d)
   * - 111
     - ``!candidate.forward_add`` inverted in the triplet stage's issue
     - caught (c156a5d) after the edge case gained back-to-back atoms of exactly four
       angular members, the one shape that reads a row two triplets after its
       last write
   * - 13
     - a constant of the lane's product alignment
     - survives: it moves one gradient sum by one LSB, and the BF16 truncation
       hides that at every output found
   * - 98
     - ``u_reset.axi_edge_seen`` inverted
     - survives: the port opens one AXI cycle earlier, still within the
       interface, which gives no exact latency

Result at the last run: 29 of 30 over all modules (bar 26) and 19 of 20 in
control logic (bar 14).

Coverage
--------

The same eight runs reach 99.0% of the RTL's lines and 98.3% of its branches
(``signoff run --only coverage`` on the top, at 94b7aba), against bars of 90%.
Coverage joins CI at RTL freeze, which is not declared yet.
