First placement of every level
==============================

Every level went through synthesis, floorplan, pins, power grid, taps, scan flop
swap, global placement, scan stitching into eight chains and detailed placement
at full size, with timing at SS (scan flops, ideal clocks, 5% derates, 10% on the
SRAMs, 20 ps setup uncertainty). The aim at this stage is a setup WNS no worse
than -34 ps, 5% of the period.

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - cells placed
     - die (um)
     - utilization
     - WNS (ps)
     - TNS (ps)
     - SLVT
   * - ``nnp_lane``
     - aedde27
     - 46,430
     - 174.6 x 172.3
     - 62.3%
     - +37.9
     - 0
     - 2.5%
   * - ``nnp_desc``
     - aedde27
     - 305,888
     - 238.8 x 356.5
     - 60.0%
     - -38.2
     - -18,518
     - 25.4%
   * - ``nnp_desc``
     - 0b5f930
     - 314,205
     - 238.8 x 356.5
     - 60.0%
     - +0.9
     - 0
     - 23.7%
   * - ``nnp_tile``, own cells
     - aedde27
     - 16,965
     - 624.0 x 380.7
     - strips and channels
     - -75.0
     - -366
     - 7.2%
   * - ``nnp_tile``, own cells
     - 8fc689e
     - 17,068
     - 624.0 x 380.7
     - strips and channels
     - -1.5
     - -2.9
     - 6.9%
   * - ``nnp_tile``, own cells, with the views of ``nnp_desc`` at 0b5f930
     - c44608f
     - 17,086
     - 624.0 x 380.7
     - strips and channels
     - -15.3
     - -15.8
     - 8.3%

The top's timing reads the partitions' views written from their placed
databases before any clock tree, so it is an estimate.

Worst paths
-----------

* ``nnp_lane`` meets timing. Its tightest path is the column accumulate loop
  (``column[7].u_column.product`` to ``accumulator[47]``); the weight read from
  the SRAMs into the column weight registers has more than 35 ps.
* ``nnp_desc``: the pair stage's radial lanes (``g_lane[1].scaled_s`` to
  ``exponent_part_c``, -38.2 ps, 67 of the worst 200 endpoints), the triplet
  stage's moment products (``power_6`` to ``moment_term``, -36.9 ps), the angular
  unit of the pair stage (``eta_a`` to ``scaled_high_b``, -34.1 ps) and the force
  scatter's GM products.
* ``nnp_tile`` at aedde27: the AXI ready and valid outputs were gated by core
  clock flops that could change on a core edge between AXI edges, leaving 68 ps
  after the 610 ps budget (-75.0 ps); the synchronized core reset reached the far
  lane over about 600 um (-16.1 ps); and the atom port's ready took seven logic
  levels after the 300 ps input budget (-6.2 ps).

Fixes
-----

* Top (8fc689e): the AXI port gates now rise only on core edges that are AXI
  edges, which an assertion in the RTL checks, and a multicycle path from them to
  the AXI outputs gives one AXI cycle. The core reset is registered beside each
  partition, and the atom port registers its inputs before any logic. The one
  path left is the 600 um weight-write bus to the far lane (-1.5 ps), which
  moves by tens of picoseconds between placements.
* Top, with the views of the timed ``nnp_desc``: the weight-write bus to the
  far lane (``u_regs.wt_wr_data`` to ``u_lane3``) is the worst path at -15.3 ps.
  One more register stage on the east lanes' weight writes was tried and taken
  out again, because placement then pulled the register block east and the
  tile fell to -105 ps; the next try is a placement region for the register
  block in the west strip, and a reset stage for the top's own registers.
* ``nnp_desc`` (0b5f930): the multipliers of the pair stage's lanes and angular
  unit, the cutoff multiplier, the triplet stage's moment products and the
  force scatter's GM units take radix-4 digits coded a stage ahead, and wide
  operands get a register copy for each group of multipliers. The triplet stage
  became one cycle longer, which moved the workload figure from 199 to 200
  cycles an atom. WNS went from -38.2 to +0.9 ps and TNS to 0, for 4.6% more
  cell area. The closest paths left pass by 1 to 6 ps: the moment combination
  ahead of the scatter's GM units, the scatter's force stage, the triplet
  stage's row-term products and the angular sums.

Early sign-off
--------------

``signoff run --early`` on the placed lane passed lock, placement (taps), sdc,
constrained and exceptions::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          22 of 22 items passed
    SIGNOFF PARTIAL nnp_lane (not signed off): 5 passed

Not checked here: clock trees, hold, slew after repair, routing, power and drop.
