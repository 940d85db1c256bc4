AXI port in a core reset
========================

Two faults of the AXI4-Lite port showed only in a core reset.

The slave chose an access in its idle state as soon as a valid was up, also
while the core reset held its readies low, and its accept state never chose
again. A read presented during a core reset was therefore locked in and taken
at the first open edge, although a write had arrived after it, and it returned
the old value. The same pair behind a held response or at an AXI reset's
release was served write first.

The ready gate in ``nnp_tile_reset`` opened only on ``axi_clk`` edges but
closed on any ``clk`` edge. A synchronized core reset that reached the top on
a core edge between two ``axi_clk`` edges dropped the readies 678 ps before
the next ``axi_clk`` edge, 68 ps before the master's 610 ps budget begins,
while the multicycle path from the gate to the outputs timed that fall over a
whole ``axi_clk`` cycle. The master could then see a ready high that the slave
saw low, and the port would hang until an AXI reset. Only timing shows that
hazard. At the ports it is a change of an output on a clk edge that is not an
``axi_clk`` edge.

Fix
---

The slave chooses only while the gate is open and drops its choice when the
gate closes (9d575eb). The ready gate opens and closes only on ``axi_clk``
edges, and only an AXI reset, with the master in reset, still closes the
gates on any edge. The readies therefore follow a core reset one ``axi_clk``
edge later than before, up to one ``clk`` cycle while ``axi_clk_en`` runs.
New assertions check the closing edge of both gates, so the multicycle
exception holds for every transition it covers outside an AXI reset.

Tests
-----

The testbench gained a monitor check, in every run, that no AXI output changes
on a ``clk`` edge that is not an ``axi_clk`` edge outside an AXI reset, and a
run ``+test=write_first +seed=9`` that offers a read and then a write of
``CTRL`` inside a core reset, on both phases of ``axi_clk_en`` (07d04ef,
970db85). On the RTL of d296e4e:

::

   ERROR at 120430 ns (cycle 178): core reset after edge 140: read of CTRL taken at edge 162,
   before the write offered after edge 151 (taken at edge 172)
   ERROR at 120430 ns (cycle 178): core reset after edge 140: read of CTRL returned 00000000 with
   response 0, expected 1 and OKAY
   ERROR at 45527022 ns (cycle 67149): AXI outputs changed on edge 67149, which is not an enabled
   edge: aw w ar b r 11000 to 00000, bresp rresp 0000 to 0000, rdata 00001003 to 00001003

``write_first`` failed in all nine cases and ``core_reset +seed=5`` once. On
9d575eb with the tests, ``signoff run --only bench`` passed 13 of 13 items,
all ten runs. The tile's unit bench now expects the readies low from the first
``axi_clk`` edge that sees the core reset, and offers its write in reset also
after the reset has begun (27 of 27 pass).
