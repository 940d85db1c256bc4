Second routing of nnp_desc and the top
======================================

Both levels were routed again this session, ``nnp_desc`` at the RTL of
09c7a1e (the A4 and A5 fixes, the scatter's shared units and its member bits)
and the top against those views. Neither closes. The runs decided how CI
follows a level that does not route clean, and gave the figures that
``signoff/pending`` now carries.

CI on a level that stops
------------------------

The repair on routed wires extracts the layout first, and the extractor refuses
one with router markers::

   [ERROR RCX-0577] 2568 faults of the layout; no parasitics are kept.

CI then failed the level as stopped, with its slacks unknown, whatever the
pending list said. The route report now times such a layout on wires estimated
from the placement and says so (``parasitics estimated``). The route check keeps
the stop open under the level's routing row when the detailed route left
markers, and judges an estimated slack only as open under the slack row, never
as a pass. The last routed netlist of a stopped level, the detailed route's, is
proved equal to the RTL.

Two more faults of the checks showed on the top. With the tree built, the timer
lists the AXI byte-offset inputs, which drive nothing, as unconstrained
endpoints; the report now names such ports and does not count them. The
equivalence checker found no relation between the top's registers until the
job named the resets (``rst_n``, ``axi_rst_n``, eight cycles); the top's
netlist then proved equal. ``nnp_desc`` gives no answer either way::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1165 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``nnp_desc``, 5dadb44
     - ``nnp_desc``, 09c7a1e
     - top, 29c8530
     - top, 09c7a1e
   * - cells after synthesis
     - 237,928
     - 233,603
     - own cells about 20,000
     - about 20,000
   * - setup after the tree
     - -42.9 ps
     - -10.6 ps
     - -156.5 ps
     - -111.9 ps
   * - global route overflow
     - 101,088 tracks, 790 edges short
     - 96,273 tracks, 1,819 edges short
     - 7,795 tracks, 1,079 edges short
     - 14,156 tracks, 1,320 edges short
   * - router violations
     - 6,178
     - 31,372
     - 1,947
     - 9,919
   * - setup / hold after detailed routing, estimated wires
     - -205.4 / +6.7 ps
     - -160.2 / +5.2 ps
     - -429.5 / -3.2 ps
     - -237.0 / -19.4 ps

At 09c7a1e the router stopped ``nnp_desc`` after 6 rounds at 31,372
violations, since the count fell too slowly (35,148 to 33,796 in 16 passes),
where it had ended at 6,178 before. Its global route is short everywhere, so
the count says little beyond that the level does not fit its tracks.

The top's router violations swing with the partitions' views, from 1,947 to
9,919, because its channel junctions are full either way. The top's own tree
still spreads its registers from 427 to 849 ps (422 ps of skew), which sets
most of its setup miss.

Not run: a full sign-off of either level, flat timing and the B0 ECO, all of
which need a clean route.
