Integration notes
=================

These notes are for the chip team that places 48 tiles. The ports and registers
are in :doc:`interface`, and the outline, pins and grid in :doc:`floorplan`.

Clocks
------

* ``clk`` is the only clock input. The tile's own tree starts at the ``clk`` pin
  on the west edge.
* ``axi_clk_en`` must be high in every second ``clk`` cycle, with the chip's AXI
  clock rising on the edges that it enables. It is timed as a 300 ps input on
  ``clk`` and is the AXI clock's phase at the boundary. The AXI4-Lite port is
  timed against ``axi_clk`` with a 610 ps budget each way.
* In scan shift only ``clk`` runs, at 10 ns, with ``scan_en`` high.

Resets
------

* ``rst_n`` and ``axi_rst_n`` are asynchronous, active low, and may be asserted
  and released in any order. Each is synchronized inside the tile.
* Hold each reset low for at least four ``clk`` cycles. The tile takes atoms and
  AXI accesses a few cycles after release, and holds its ready outputs low
  until then.
* ``axi_clk_en`` may be low during an AXI reset. The AXI outputs stay low until
  two ``axi_clk`` edges have passed after the release.

Power
-----

The tile's grid ends in M8 straps of 2.0 um every 7.2 um and M9 straps of 2.0 um
every 21.6 um, VDD and VSS side by side. We assume the chip feeds it through
bumps on the M9 straps: each rail has a bump on every other one of its straps
every 43.2 um up the strap, the two rails' rows are offset by 21.6 um, and a
bump pad covers 16 um of its strap. The top's IR analysis is fed at those sites,
three points along each pad, as ``scripts/bump_sources.py`` writes them from the
top's DEF into the top's sign-off configuration. A chip with other bump sites
must run the analysis again at its own. The partitions are fed over their M6
straps, which the top's M7 straps join, and the drop budget is 0.7% in a
partition and 1.8% in the top grid.

Scan chains
-----------

Every level has eight chains, each from ``scan_in[c]`` to ``scan_out[c]``. They
shift on the rising edge of ``clk`` while ``scan_en`` is high. No flop resets
asynchronously, so the resets may stay released during shift. At the tile
``scan_en`` also holds the AXI clock gate open, so ``axi_clk_en`` has no effect in
shift.

The scan flop has only an inverting output, so every flop passes its bit on
inverted. A chain of odd length returns its load inverted at ``scan_out``, and
a chain of even length returns it unchanged. Buffers and inverters between the
flops come in pairs and do not change this.

.. list-table::
   :header-rows: 1

   * - level
     - scan flops
     - chain lengths
     - inverted at ``scan_out``
   * - ``nnp_lane``
     - 9,472
     - 1,184 on every chain
     - none
   * - ``nnp_desc``
     - 36,877
     - 4,609 on chains 0, 2 and 5, 4,610 on the others
     - chains 0, 2 and 5
   * - ``nnp_tile``
     - 78,308
     - 9,787 to 9,790
     - chains 1, 3, 4 and 7

At the tile, chain ``c`` runs through about 105 of the top's own flops, then
chain ``c`` of ``u_desc``, about 51 top flops, ``u_lane0`` and ``u_lane1``,
about 129 top flops, ``u_lane2`` and ``u_lane3``, and about 160 top flops before
``scan_out[c]``. The top's own flops are shared out by placement, so the tile's
lengths can move by a few flops between layouts. The lengths above are those of
the placed databases, and ``make scan-check`` reports them for any stage.

Software
--------

To load or change a network or the parameters:

#. Set ``CTRL.HOLD``.
#. Poll ``STATUS`` until ``IDLE`` reads 1. Atoms already in the tile finish and
   leave on the force stream.
#. Write ``PARAM`` and the weight words. Each weight half takes four writes in
   quarter order, and the write to quarter 3 commits it.
#. Clear ``CTRL.HOLD``.

A core reset clears the parameters and ``CTRL`` but not the weights. After either
reset, an interrupted weight group must be written again from quarter 0. After a
core reset the atom sender waits until software has loaded the parameters, and
any interrupted network, again.

Streams
-------

* The atom sender may hold a beat through a core reset. The tile drops beats
  until the next header, so a partly sent atom is lost and the stream stays
  framed.
* The force receiver finds each atom's first beat by ``force_first``, also after a
  core reset.
* The multicast bus is passed from the north edge to the south edge with exactly
  two cycles of latency in every state of the tile, resets included.

Hand-off views
--------------

Every view of a level comes from its repaired, routed database
(``build/LEVEL/11_repair.odb``). ``make gds LEVEL=...`` streams its GDS and ``make
abstract LEVEL=...`` writes its LEF and its Liberty views at SS, TT and FF, each
corner in a session of its own. The routed repair writes the SPEF
(``build/LEVEL/11_repair.spef``), and the SDC by mode are
``constraints/LEVEL.func.sdc`` and ``constraints/LEVEL.shift.sdc``. ``make eco``,
``make eco-gds`` and ``make eco-abstract`` build the database, SPEF
(``12_b0.spef``), GDS, LEF and Liberty views of B0, with ``constraints/b0.sdc``
added to each mode. ``make signoff`` builds all of these for every level but the
top's B0 LEF and Liberty views (``make eco-abstract LEVEL=nnp_tile``), and no
netlist. The A0 netlist (``build/equivalence/LEVEL.final.v``) is written by
``make equivalence LEVEL=...``, which then checks it against the RTL, and the
B0 netlist by ``make equivalence LEVEL=... EQUIVALENCE_STAGE=12_b0``, to the same
file. The figures in the README say which run they
come from and whether that run is signed off.
