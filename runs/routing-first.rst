First routing of every level
============================

Each level was built from a clean build folder with ``make route`` at commit
5dadb44: clock tree, global route, detailed route and the repair on extracted
wires (``flow/routed_repair.tcl``). Slack is the flow's own, at SS for setup
and FF for hold, with 5% OCV and the A0 margins of the plan.

nnp_lane
--------

The lane routed clean. The first attempt, in an earlier build, repaired the
routed lane with no parasitics loaded, because ``extract_parasitics`` keeps its
result away from timing until ``write_spef`` and ``read_spef`` bring it in. The
flow's slack then read +26 ps where sign-off read -62 ps. The repair stage now
writes and reads the SPEF of each corner itself, with the kit's via resistances
(V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3 ohm), and repairs
up to two rounds.

::

   round 1: setup 22.6 ps, hold 13.6 ps, slew and capacitance misses 2
   round 2: nets routed again: 320
   round 2: setup 20.8 ps, hold 13.6 ps, slew and capacitance misses 0

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - overflow (tracks)
     - router violations
   * - clock tree
     - +23.5
     - +11.9
     -
     -
   * - global route
     - +17.6
     - +12.0
     - 372 on 326 edges, none short
     -
   * - detailed route
     -
     -
     -
     - 0
   * - repair on extracted wires
     - +20.8
     - +13.6
     -
     - 0

The whole lane took 329 s of wall time from synthesis to the repaired database.
The full sign-off of this database is in :doc:`signoff-lane`.

nnp_desc
--------

``nnp_desc`` is 237,928 cells after synthesis, 3.2 times its planned 75,000,
in the outline drawn from its planned utilization. It does not route:

::

   worst slack max -42.86          (clock tree)
   [INFO GRT-9038] Overflow: 101088 tracks on 83108 gcell edges, 790 edges short of tracks.
   worst slack max -261.47         (global route)
   [INFO DRT-0199]   Number of violations = 6178.
   Violations left: 668 Lef58EolKeepOut on M3, 663 Short on M5, 648 Lef58EolKeepOut on M5,
   590 Short on M6, 491 Short on M3, ...
   [ERROR RCX-0577] 2568 faults of the layout; no parasitics are kept.

The global router is short on 790 edges across the whole core, not at one
mouth or channel, so the cause is wire demand, not the floorplan. Detailed
routing ran 30 minutes (1,831 s, 7.6 GB) and left 6,178 violations, and the
extractor refuses a layout with shorts, so the repair stage stops. The cure is
the area work already listed against ``nnp_desc`` in ``signoff/pending``: the
triplet stage and the force scatter need narrower products, as the pair stage
got in :doc:`pair-rate`. The partition's views for the top were written from
the clock tree database (``ABSTRACT_STAGE=8_cts``), since the extractor refuses
the routed one as well, so the top could be laid out. Those views rest on
estimated wires and are estimates.

nnp_tile
--------

The top was laid out against the lane's routed views and ``nnp_desc``'s
estimated ones, with the port registers held beside their west-edge pins
through global placement (5dadb44).

::

   worst slack max -147.72         (clock tree)
         934.46 network latency u_mcast.north_data[279]$_DFF_P_/CLK
    285.08  934.46 latency
           649.37 skew
   worst slack max -243.84         (global route)
   worst slack min 2.68
   [INFO GRT-9038] Overflow: 8673 tracks on 8487 gcell edges, 1034 edges short of tracks.
   [WARNING DRT-9910] 14533 violations are left after 11 rounds; this layout does not close.
   Violations left: 1980 Short on M3, 1937 Short on M7, 1774 Short on M5, 1256 Lef58EolKeepOut on M5, ...

Two causes stand out, and neither was fixed in this run:

- The top's tree spreads its own registers' arrivals from 285 to 934 ps
  (649 ps of skew). The latest are the multicast stages, which the tree
  builder balanced against the partitions' clock pins, whose insertion delay
  inside ``nnp_desc`` is about 460 ps. The multicast registers and the port
  registers need a tree of their own, balanced to the mean arrival of the
  partitions' port registers rather than to the deepest sink.
- The global router is short of tracks at the channel junctions: the west end
  of the horizontal channel (x about 11 um, y about 185 um) and the crossing of
  the horizontal and vertical channels (x about 186 um). The descriptor fan-out,
  the gradient return and the multicast share those junctions, as the
  requirements' known risks say. The detailed router left 14,533 violations,
  most of them shorts on M3, M5 and M7 there, and the extractor then refuses
  the layout, so the routed repair stops.

The top's GDS was streamed from the detailed route, with the violations in it,
so that the merge of the three levels is exercised. It is not a clean layout.
The top took 1,346 s of wall time from synthesis to the end of detailed routing.

Not run
-------

No full sign-off of ``nnp_desc`` or the top: ``nnp_desc`` is above what one
level's sign-off fits on this machine, and neither has extracted parasitics.
Flat timing across the levels needs the final views of every level and was not
run on these databases.
