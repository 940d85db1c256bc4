Routing congestion of nnp_desc
==============================

``nnp_desc`` at the netlist of 09c7a1e (233,603 cells, 14 SRAMs) was laid out
again with a new arrangement of its SRAM columns, keep-outs where the port nets
enter, a uniform placement density, and less of M5 for global routing beside
the openings that the new columns leave. Utilization (60.0%), the outline
height, the routing layers (M2 to M6) and the pin heights stay as they were.
The netlist and the lane's outline were taken from the earlier build, and every
stage from the floorplan on was run again with 6 threads.

Cause
-----

The global route of 09c7a1e was 1,819 gcell edges short (96,273 tracks over),
and its worst spot, at 204% of what detailed routing can fill, was at (1.1,
175.6) um, the middle of the west edge. The worst entries of its congestion
report lie on the east edge of the neighbor-record SRAM (x 16.5 to 17.7 um, y
166 to 190 um), where 36 atom, force and lane 0 and 1 gradient nets ask for 24
tracks of a gcell.

Two things put them there. The west SRAM column covered the edge from 21.0 to
335.4 um, so every west port pin stood behind an SRAM, and over an SRAM M6 is
the only free east-west layer. A lane's pins come one every 0.096 um, against
one M6 track every 0.064 um, which leaves about 12 tracks a micron after the
20% adjustment and the M6 straps for 10.4 nets a micron. The 390 atom and force
pins stand in the 12 um band on every M4 and M6 track, and the band lay across
the neighbor records, so those nets had the 187 M6 tracks of the channel's
height to cross on. They spread on M5 in the 1 um between the die edge and the
SRAM and then came down into the 16.5 by 21.6 um pocket east of the records,
which SRAMs closed on three sides.

A congestion map drawn from the report over the placed layout shows the rest.
Most of the overflow is north-south (M3 and M5 hold 67,299 of the 80,932 that
the first placed route below lists by layer), in a band across the middle of
the die and above all just east of the west column at 140 to 200 um. The four
gradient streams enter next to the middle row from both edges and the atom and
force streams at the middle of the west edge, so their wires and the gradient
intake meet there. About a third of the die asks for more than detailed routing
can fill in every run, before and after the fix.

Fix
---

* Each SRAM column is a bottom stack flush with the core's bottom edge and a
  top stack flush with its top edge. The west edge opens from 145.5 to 187.2
  um, which takes the whole atom and force band and about 120 pins of lane 0,
  and the neighbor records stand just above the opening. The per-pair SRAM
  stays in the middle of the east column, where no lane has pins, and the east
  edge opens 9.3 um above and below it. The sizes are derived in "Floorplan",
  section "Descriptor partition".
* A 3 um strip in front of each SRAM's pin edge and a 10 by 18 um area in front
  of the band carry a placement blockage of 50%. Detailed placement leaves them
  empty.
* Global placement aims at the level's own utilization (0.618 at the start)
  instead of 0.70.
* After the first routed run (below), global routing takes 80% of M5 within 10
  um of the die edge over the 20 um of SRAM on either side of each opening, in
  its own stage and ahead of the detailed router.

The width follows from the utilization as before and comes out 0.378 um
narrower (232.416 um), because the halos of macros flush with the core's edges
now fall outside it.

Global route on the placed database
-----------------------------------

Each setting was judged by a global route of the detailed-placed stage, with
the flow's layers and adjustments, before the clock tree. The placement of this
netlist is chaotic: a second draw of the placer's random seed on the same
settings moves the result by a factor of two or three, so most settings were
drawn twice. The first row is the database of 09c7a1e, which the old floorplan
rebuilds exactly.

.. list-table::
   :header-rows: 1

   * - floorplan
     - density
     - seed
     - tracks over
     - edges short
     - worst spot
     - die over 100%
     - wirelength (m)
   * - old
     - 0.70
     - default
     - 74,068
     - 970
     - 212% at (1.1, 174.4)
     - 34.2%
     - 3.98
   * - old, routability aimed at 0.85
     - 0.70
     - default
     - 100,880
     - 1,733
     - 209% at (1.1, 175.6)
     - 33.3%
     - 4.03
   * - new
     - 0.70
     - default
     - 124,514
     - 641
     - 145% at (16.0, 141.4)
     - 40.0%
     - 4.17
   * - new
     - 0.70
     - second
     - 65,282
     - 416
     - 144% at (42.2, 210.9)
     - 38.2%
     - 4.13
   * - new, routability aimed at 0.85
     - 0.70
     - default
     - 92,482
     - 423
     - 147% at (207.5, 141.4)
     - 37.7%
     - 4.13
   * - **new (committed)**
     - uniform
     - default
     - 39,316
     - 179
     - 147% at (207.5, 141.4)
     - 33.7%
     - 4.04
   * - new
     - uniform
     - second
     - 71,103
     - 549
     - 146% at (205.2, 141.4)
     - 35.1%
     - 4.04
   * - new, routability aimed at 0.85
     - uniform
     - default
     - 39,946
     - 169
     - 151% at (207.5, 141.4)
     - 32.2%
     - 4.05
   * - new, routability aimed at 0.85
     - uniform
     - second
     - 112,527
     - 1,321
     - 154% at (197.2, 210.9)
     - 36.2%
     - 4.13

"Routability aimed at 0.85" is global placement with a demand-to-capacity
target of 0.85 and cells swelling more steeply in congested areas. It gained
nothing that the draws could show and is not kept. The new floorplan takes the
worst spot from 210% to under 155% in every draw. Without the routability aim
its edges short come to between 179 and 641, against 970 before, and one draw
with it gave 1,321. Two more keep-outs were tried and dropped. A 55% blockage
over the middle band made detailed placement, which takes it as a full one, run
out of rows. A soft blockage over each opening took the cells in the west
opening from 6,036 to 1,156 (registers from 1,762 to 53), but its placed route
(77,461 tracks over, 266 edges short, 149% at (14.8, 141.4)) was no better than
the draws above.

The worst spot now lies over the top of the bottom stacks, 4 um below the
openings (141.4 um), where nets from the pins behind the SRAM climb on M5 to
reach an opening.

Routed run
----------

The settings above were run through the clock tree, global routing with its
repair, and detailed routing, with 6 threads, and the route report was taken on
the detailed route. The M5 cut came from where that route left its violations,
and global and detailed routing were run again with it on the same clock-tree
database. Placement does not read the routing settings, so the placed stages of
the second commit are those of the first.

.. list-table::
   :header-rows: 1

   * - figure
     - before, 09c7a1e
     - new floorplan
     - new floorplan, M5 cut
   * - global route after the tree, first pass
     - 96,273 tracks over on 75,305 edges, 1,819 edges short
     - 48,302 tracks over on 42,559 edges, 265 edges short
     - 59,562 tracks over on 46,618 edges, 261 edges short
   * - usage M2, M3, M4, M5, M6
     - 67%, 70%, 74%, 62%, 75%
     - 69%, 73%, 76%, 63%, 72%
     - 69%, 73%, 76%, 64%, 72%
   * - worst spot
     - 204% at (1.1, 175.6)
     - 148% at (206.3, 141.4)
     - 146% at (228.0, 141.4)
   * - die over 100%
     - 35%
     - 35%
     - 36%
   * - after the repair and the incremental route
     - 213% at (1.1, 175.6), 43,792 tracks over 115%
     - 148% at (23.9, 141.4), 13,826 tracks over 115%
     - 146% at (210.9, 141.4), 11,898 tracks over 115%
   * - setup, hold after the tree
     - -10.6, +1.2 ps
     - -30.3, +0.8 ps
     - the same tree
   * - setup, TNS, hold after the global route's repair
     - -200.4 ps, -282,882 ps, -1.9 ps
     - -164.2 ps, -287,112 ps, -1.7 ps
     - -246.4 ps, -218,124 ps, -1.8 ps
   * - router violations
     - 31,372 (stopped after 6 rounds)
     - 1,121 (stopped after 12 rounds, 807 at the 10th)
     - 462 (stopped after 17 rounds, 187 at the 13th)
   * - route report: setup, TNS, hold
     - -160.2 ps, -213,087 ps, +5.2 ps
     - -140.5 ps, -206,210 ps, -2.9 ps
     - -111.5 ps, -99,239 ps, +6.7 ps
   * - stage times (clock tree, global route, detailed route)
     - 1,216 s, 505 s, 1,096 s
     - 201 s, 186 s, 1,765 s
     - 201 s, 238 s, 2,484 s

Both route reports time the layout on wires estimated from the placement,
because the extractor refuses a layout with shorts (405 faults on the new one).
The route report of the new layout reads::

   router_violations 1121
   setup_wns -140.54
   setup_tns -206209.92
   hold_wns -2.88

The router stopped because the count fell too slowly (879 to 1,087 over its
last 16 passes). Of the 1,121 violations, 1,034 lie between 140 and 160 um,
around the top of the bottom stacks. On the west (417), 158 lie at the die edge
(x 0 to 4 um) and 88 at the inner corner of derivative SRAM 2 (x 32 to 36 um).
On the east (617) they gather at the die edge (x 216 to 232 um) and at the
mouth of the lower east opening (x 188 to 200 um). M5 takes 466 of them, M2 to
M4 436, and most are end-of-line and spacing faults or shorts. These are the
places where the nets of the pins just below an opening climb the die edge on
M5 to reach it, next to the via stacks that carry every pin from M4 to M6. Near
the tops of the openings there are none.

With M5 cut there, the router starts from 96,391 violations instead of 122,872
and stops at 462, because the count no longer falls. Of these, 350 still lie
between 140 and 160 um (103 west, 238 east, 9 between) and 71 in the logic
between the columns. The extractor refuses this layout too (194 faults), so its
slacks are also on estimated wires::

   router_violations 462
   setup_wns -111.45
   setup_tns -99239.06
   hold_wns 6.73

After the global route's repair the worst setup path runs inside the force
scatter in the first run (``u_scatter.u_tree`` to ``u_scatter.u_force``, 794 ps
needed) and into the write data of derivative SRAM 6 in the second (878 ps).
Setup is not the subject of this run and was not worked on. It swings with the
repair from run to run (-164 and -246 ps on the same tree).

Not run
-------

* The repair on routed wires, the route check against ``signoff/pending``, the
  equivalence of the routed netlist and the early sign-off run.
* The top, whose floorplan takes ``nnp_desc``'s outline and now sees a die
  0.378 um narrower and SRAMs at new heights.
* ``nnp_lane``. Its files are unchanged, and the shared route scripts change
  only where a level's settings name a region script, which the lane's do not.
  The floorplan check passes on the new ``nnp_desc`` placement (60.0% after
  scan).
* A fresh run from the floorplan with both commits in place. The second routed
  run took the clock-tree database of the first.
