Floorplan revision of nnp_desc
==============================

``nnp_desc``'s 64x256 columns stood on its west and east port edges, so port
nets behind a stack had to climb the die edge on M5 or cross an SRAM on M6.
That layout kept 318 router markers, missed setup by 185 ps and shorted at its
pins (design review F1). The revision takes the SRAMs off the lanes' pin spans
and the atom and force band. With the lanes 188 um tall, ``nnp_desc`` is 387.840
um tall, and its width follows from 60.0% utilization in each arrangement below
(214.056 to 215.784 um, inside the 81,200 to 85,400 um2 goal).

Each arrangement was built from the netlist at RTL freeze (232,583 cells) with
6 threads through the clock tree and global routing, and judged on the global
route's first report, before its repair. The old floorplan was built again with
the same tools as the baseline. The spine was built with the south pins where
the old floorplan had them and without the tap gaps in the pin-edge keep-outs,
which changes nothing that the table compares.

.. list-table::
   :header-rows: 1

   * - arrangement
     - commit
     - setup after the tree (ps)
     - die over capacity
     - gcell edges short
     - worst spot
     - wirelength (m)
   * - old: columns on the port edges
     - 3b5f96d
     - -30.3
     - 36%
     - 25
     - 146% at (228.0, 141.4)
     - 4.09
   * - spine: two columns back to back in the middle
     - 692f0b5
     - -124.5
     - 68%
     - 29,401
     - 279% at (139.1, 226.9)
     - 4.97
   * - rows of two pairs sharing a pin channel, as planned
     - 7df7233
     - -633.2
     - 63%
     - 47,553
     - 407% at (30.8, 330.6)
     - 4.95
   * - the same, channels closed to global placement
     - fcb7a04
     - -138.4
     - 51%
     - 604
     - 169% at (151.6, 290.7)
     - 4.57
   * - rows of back-to-back pairs
     - fb42002
     - -91.8
     - 54%
     - 10,457
     - 400% at (23.9, 149.3)
     - 4.67
   * - **corners, crossing pins on M4 and M6 (kept)**
     - d880ab5
     - -77.1
     - 50%
     - 21
     - 149% at (90.1, 149.3)
     - 4.40

Findings
--------

* The spine splits the logic in two, and the derivative buffer's logic talks
  to all twelve SRAMs, so east-west traffic crosses 68 um of SRAM on M6. It
  gave the longest wires and the most overflow.
* In the planned rows each pin channel holds two SRAMs' 1,042 pin nets in 10
  um. Global placement filled the channels with logic of far units: a scatter
  multiplier split between the north channel and the row's end missed setup by
  633 ps after the tree. Closing the channels to global placement took that to
  -138 ps, but 1,042 nets still leave a slot 10 um wide at one end.
* Back-to-back pairs give every pin edge its own logic, but the per-pair SRAM
  then stood 23 um from the west edge with its pins toward the band of lane 0
  and the atom stream, and that spot read 400%.
* The old columns had the shortest wires because every SRAM pin edge faced the
  one large logic area. The kept arrangement keeps that where the port edges
  have no pins. The lane's 1,287 crossing pins now stand on every other M4 and
  every other M6 track, which takes a lane's span from 124 to about 70 um, so
  each corner of both port edges holds two derivative SRAMs with their pins
  toward the middle. A back-to-back pair stands in the middle of the north and
  of the south edge, and the per-pair SRAM and the neighbor records in the
  middle of the die.

After the repair at global route the old floorplan read -246.4 ps with 31
edges short, and the corners -407.3 ps with 56 edges short (158% at (12.5,
184.7), the atom and force band). Neither meets the goal of no overflow and
placed setup within about 5% of the period, so the revision is not closed at
global route. The worst placed paths of the corners run inside the triplet
stage's arithmetic (``u_deriv.u_triplet.u_math``, -68 ps), not across an
SRAM. The mirrored lanes could not keep crossing pins on M6 (their M4 and M6 tracks
cannot both land on the top's grid), so the kept arrangement was built again
with the pins on every M4 track (62 um a lane, 1a48882). Its global route read
49% of the die over capacity and 19 edges short before the repair, -413.5 ps
and 239 edges short after it, and the die is 214.056 um wide.

Detailed route
--------------

The detailed router started from 589,876 violations and stopped at 140,780
after its fifth pass, when the count no longer fell (6 threads, 32 minutes).
The route was extracted with its faults and not repaired: setup -346.2 ps and
hold -12.1 ps on those wires. The markers by place, in 40 um squares (x across,
y up, the die is 214 by 388 um)::

        y    x: 0      40     80    120    160    200
      200   25,026  4,510     11     57    728  11,348
      160   51,395 14,779  1,036    425  1,717   6,458
      120   11,337  3,124  1,424    611  4,208    446

Of the 140,780, 87% lie within 80 um of the west edge or 14 um of the east
edge between 120 and 240 um, where the crossing pins of all four lanes now
stand on every M4 track (20 pins a micron) and the atom and force pins on every
M4 and M6 track. M3 (48,453) and M5 (34,794) hold most of them, the layers that
take each pin's net up from M4. The old floorplan put those pins on every other
M4 track and routed to 318 markers, so the pin density, not the SRAMs, is now
the cause. The next layout puts the crossing pins back on every other M4 track,
which the mirrored lanes can keep on the top's grid, and gives back the corner
room that the longer spans need, or stops mirroring the upper lanes so that M4
and M6 pins can share the span.

The floorplan check now fails where a macro and its halo stand within 20 um of
a partition's port pin, and it fails on the old floorplan with all 14 SRAMs
(``tests/cases/floorplan/desc_bad.def``).

One more arrangement was judged at global route on the same netlist, without a
commit of its own: the upper lanes unmirrored (R0 and MY), so that their
crossing pins can stand on every other M4 and every other M6 track (about 70 um
a lane), with the west and east corner stacks at 1.1 to 96.7 um and 201.8 to
297.5 um, between the atom and force band and the upper lanes' pins. Setup after
the tree was -46.7 ps, but global routing read 51% of the die over capacity and
199 gcell edges short (170% at (13.7, 201.8) um, where the upper stack meets
the band), and 7,125 edges short and -473.5 ps after its repair. It is not kept.

Pins on every other M4 track
----------------------------

The lanes' crossing pins went back to every other M4 track (123.6 um a lane,
from 14 um below the middle-facing edge), which the lane and the top had
routed before. That leaves 49 um at each corner of the port edges, room for
one 64x256 with its halo, and 38 um between the two lanes' spans on the west
edge, over which the 390 atom and force pins now spread on every M4 and M6
track. The lane was rebuilt with these pins and routed with no marker (setup
+29.0 ps, hold +11.3 ps in the flow).

Two arrangements were built from the netlist at RTL freeze with 6 threads to
global routing, in parallel:

* stacks: one derivative SRAM in each corner of the port edges, two
  back-to-back pairs one above the other in the middle of the north and of the
  south edge, the per-pair SRAM and the neighbor records in the middle;
* corner rows: two derivative SRAMs in a row along the north or south edge in
  each corner, 20 um of logic between them, and two back-to-back pairs with the
  per-pair SRAM and the neighbor records between them in the middle.

.. list-table::
   :header-rows: 1

   * - arrangement
     - die (um)
     - setup after the tree (ps)
     - die over capacity
     - gcell edges short
     - worst spot
   * - stacks (kept)
     - 214.542 x 387.840
     - -60.0
     - 60%
     - 52
     - 147% at (134.5, 288.4)
   * - corner rows
     - 214.542 x 387.840
     - -82.3
     - 55%
     - 1,923
     - 219% at (103.7, 209.8)

The corner rows put the middle column of six SRAMs 144 um tall across the
die's east-west traffic, and it was stopped after the first report. The
stacks' worst spot is the east-west passage under the north stack. Before its
repair the global route read -552.9 ps, at the write data of the derivative
SRAM in the south stack's lower west place (``u_deriv.g_ram[4]``, ``wd_in[70]``),
with 12,154 ends short. After the repair it read -479.9 ps and hold -30.4 ps
on global-route estimates, 65% of the die over capacity and 106 edges short,
the worst at the atom and force band (159% at (12.5, 176.7)). The jump from
-60 ps after the tree to -553 ps at global route was seen on every
arrangement (the old columns went from -30 to -246 ps), so the stacks went on
to the detailed route to see what the wires give.

The stacks' detailed route (6 threads) started from 1,397,868 violations, more
than twice the corners' 589,876, and fell to 213,997 after its sixth pass
(1,073,783, 646,206, 478,949, 342,666, 228,013 before it), when it was stopped.
By place, in 40 um squares::

        y    x: 0      40      80     120     160     200
      280       65  1,586    210 18,020    128      0
      240      331      6      0  6,968     19  2,436
      200   34,804  6,176  1,371 10,552    788  9,680
      160   54,829  8,922  3,588  4,941  3,006  8,038
      120    5,738    641  2,552  8,827  1,015  1,797
       80      193    806     60 11,081    735      0

Most lie on M3 (71,521) and M5 (55,256), as end-of-line keep-outs (73,453) and
shorts (67,757). The atom and force band and the west lanes' pins next to it
(x 0 to 40, y 160 to 240 um) hold 90,000, and the column east of the middle
stacks (x 120 to 160) another 60,000, where the stacks' east pin edges and the
east-west wires meet.

Pins on M4 and M6
-----------------

Under the mirror of lanes 1 and 3 a pin's height becomes the lane's height
less its own, so M4 and M6 pins can both land on the top's tracks only when
the two layers' track offsets agree modulo 8 nm. The kit lays M4 from 0.012
um and M6 from 0.016 um. Every level now lays M6 from 0.020 um
(``flow/tracks.tcl``), and the crossing pins stand on every other M4 and every
other M6 track again (70.6 um a lane), with two derivative SRAMs in each corner
(4db5fbc). The top then places the lanes at y 12.096 and 211.992 um, and a
check of the floorplan found all 5,120 crossing pins of the four lanes and
``nnp_desc`` on the top's tracks. The lane routes with no marker (setup +36.4
ps, hold +10.3 ps in the flow).

For ``nnp_desc`` setup read -117.1 ps after the tree. At global route, before
its repair, 43% of the die was over capacity with 5 gcell edges short (144% at
(90.1, 166.4)), and setup read -378.0 ps. After the repair: 48%, 35 edges
short (152% at (11.4, 215.5), the atom and force band), -370.6 ps and hold
-15.1 ps on global-route estimates. The detailed route fell from 273,484
violations after its first pass to 62,200 after the seventh (317,583, 184,718,
116,368, 86,627 and 75,060 between), rose to 69,397 after the eighth, and was
stopped. Its markers lie at the west edge's middle (x 0 to 60, y 120 to 240
um), on M3 and M5, with a few hundred at the east edge's middle.

Every bit of the output word feeds the port registers of all four lanes, so
its net runs along each port edge from one lane's pin to the other's, and on
the west edge those 1,026 runs cross the atom and force band, whose pins need
the same M3 and M5 tracks for their vias. The east edge, with the same runs and
no band, holds few markers.

Three changes were then tried on the same placement or netlist, each judged
at its route:

.. list-table::
   :header-rows: 1

   * - change
     - setup after the tree (ps)
     - global route before repair
     - detailed route
   * - none (4db5fbc)
     - -117.1
     - 43%, 5 edges short, -378.0 ps
     - 62,200 after the 7th pass, stopped after the 8th (30 min)
   * - M3 and M5 cut by 70% in a 30 um strip in front of the band (kept, 84ee5e1)
     - -117.1
     - 43%, 6 edges short
     - 48,147 after the 7th pass, ended at 53,154 markers (18 min)
   * - a buffer for each lane's port register, held in columns 20 to 52 um
       behind the port edges, so that the runs between the lanes lie there
     - -44.8
     - 46%, 28 edges short, -678.4 ps
     - 196,153 after the 3rd pass, stopped
   * - the force scatter's registers held in a region over the middle
       of the die (with the M3 and M5 cut)
     - -87.9
     - 59%, 44,640 edges short
     - not run

The buffers did not take the crowding away from the west middle, and the
global route's worst spot stayed at the band (150% at (12.5, 167.6)). The
region was made because 40% of the scatter's registers stood in the west
middle (x 0 to 60, y 120 to 280 um), which held 7,500 um2 of cells in 9,600
um2. Held in the middle, the scatter's place was taken by the derivative
logic (7,974 um2 there), and the whole die crowded. A region also has to be
dropped after global placement, since the repairs' buffers of its own nets
filled it and detailed placement could not legalize it.

The kept route ends with 53,154 markers: 20,135 end-of-line keep-outs, 14,091
shorts, mostly on M3 (20,015) and M5 (12,137). By place, in 40 um squares::

        y    x: 0      40     80    120    160    200
      200   16,920  2,599     16      3      0     76
      160   20,262  3,235    217    250    344  2,009
      120    4,090  2,333    116     49    217    417

91% lie at the west edge's middle. There the cells fill 78% of the area
after the repairs, against about 74% over the die, and the two west lanes'
port registers, the atom and force band, the atom writer and part of the
scatter meet. The east middle, with the same lanes' pins and no band, holds
2,500. What is left to try is a band away from the lanes' runs (split between
the south and north corners of the west edge, which takes its wires down the
vertical channel at the top), and less repair growth: the repairs before the
route add 26,000 to 38,000 buffers, about 6% of the cell area.
