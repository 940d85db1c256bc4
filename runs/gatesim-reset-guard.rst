Reset guard of the assertions in gate-level runs
================================================

The core reset reaches a partition's modules through four registers: the
two-flop synchronizer, the tile's stage for that partition and the partition's
own pin register. The RTL assertions of ``nnp_desc``, ``nnp_lane`` and the tile's
reset block run only after a guard in each module has seen its reset. In the
lane's gate-level check the lane is a netlist and the rest of the tile is RTL,
and every run starts once from all ones and three times from a random state.

Before
------

We ran ``signoff run signoff/nnp_lane.toml --only gatesim -j 3`` with the guards
as 3c9b002 left them. It took 1111 s. All nine bench runs failed from the second random start, on both
netlists, and passed from the other three starts::

   FAIL  gatesim      0 of 18 items passed, 1111 s
           fail synth/test=workload: fails from seed2: %Error: nnp_desc_scatter.sv:851: Assertion failed in nnp_tile_tb.dut.u_desc.u_scatter: 'assert' failed.
           fail final/test=workload: fails from seed2: %Error: nnp_desc_output.sv:281: Assertion failed in nnp_tile_tb.dut.u_desc.u_output.unnamedblk8: 'assert' failed.

The simulator prints ``[2000]`` for these failures because it rounds the time to
whole nanoseconds. The clock edges were at 1695 ps and 2373 ps.

Cause
-----

We rebuilt the failing bench with a monitor bound into the tile, the descriptor
partition and the two modules, and ran it from the same start (bench seed 1,
start seed 2). The monitor printed these values at the first four rising edges.

.. list-table::
   :header-rows: 1

   * - edge (ps)
     - synchronizer (meta, out)
     - ``reset_to_desc``
     - ``u_desc.reset_n``
     - guard armed
     - credits returned
   * - 339
     - 1, 1
     - 1
     - 0
     - 0
     -
   * - 1017
     - 0, 1
     - 1
     - 1
     - 1
     -
   * - 1695
     - 0, 0
     - 1
     - 1
     - 1
     - lanes 0, 2 and 3 (final netlist)
   * - 2373
     - 0, 0
     - 0
     - 1
     - 1
     - force port (synthesized netlist)

The descriptor partition's pin register started at 0 and the three registers
before it started at 1. Its modules therefore saw one cycle of reset at the
first edge, which reset their credit counters to full and armed their checks.
The real reset, held low by the bench from time 0, reached them only at the
fifth edge. In between, the lanes and the tile's force port, which had not been
reset, returned credits that were never spent. The output stage's check
(``desc_credit`` with ``lane_credit`` already set) fired at 1695 ps, and the
scatter stage's check (``force_credit`` with ``credit`` at 2) at 2373 ps.

The guard's start value of 0 held in every run. The random start fills only
registers that have no start value, and a small test in the simulator kept the
start value under its random two-state start as well.

Fix
---

Each guard now counts the cycles in which its reset is low in a row and arms
the checks on the eighth. A random start can hold a registered reset low for
four cycles at most, one for each register on the way from the pin. The AXI
gate checks of the tile's reset block count the synchronized AXI reset, the
reset of the registers that they watch, where they used to watch the raw core
reset pin. Once armed, a guard stays armed, and each check runs as before.

The bench holds both resets low for 12 cycles at the start, so the checks still
arm before the first access. We planted one fault in a scratch copy of the RTL
(the scatter stage no longer spent a credit when it sent a beat) and ran the
top testbench on that RTL. The credit check fired at 20,289 ns, at the first
force beat, both from a start of zeros and from start seed 2.

The counters have no load outside the assertions. Synthesis warns that their
start values are not held, and drops them. We synthesized the lane, the
descriptor partition and the top again from the changed RTL, and each netlist
is the same as before, apart from its header line (40,304, 237,928 and 7,831
cells).

After
-----

The same check at e366155, which holds the change, took 1056 s::

   FAIL  gatesim      18 of 19 items passed, 1056 s
           fail pending/*: nothing fails under the pending row nnp_lane:gatesim: remove the row

All 72 bench runs passed, 36 on each netlist. The one failed item is the
pending row for this fault, which is now stale and is to be removed from the
sign-off's open items.
