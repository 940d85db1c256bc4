Floorplan
=========

The tile is built from three hardened levels. ``nnp_desc`` stands in the middle
at full height, two copies of ``nnp_lane`` stand west of it and two east, and
the top's own cells live in strips along the west (20 um), north and south
(12 um) edges and in the 12 um channels between the partitions. Every outline is drawn from the
first synthesis of its level, and every macro and pin is placed by a script
that finds it by query.

First synthesis
---------------

Each level was synthesized at 678 ps before its outline was drawn. The top
counts only its own cells, with the partitions as black boxes.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - cell area after scan
     - planned cells
   * - ``nnp_lane``
     - 40,304
     - 9,472
     - 6,565 um2
     - 48,000
   * - ``nnp_desc``
     - 247,939
     - 36,024
     - 37,015 um2
     - 75,000
   * - ``nnp_tile``
     - 7,825
     - 2,713
     - 1,383 um2
     - 25,000

The lane runs at the largest supported column count (16) and still stays under
its plan. ``nnp_desc`` is 3.3 times its plan. In a synthesis that keeps its
modules apart the triplet stage takes about 90,000 cells, and the force scatter
and the pair stage about 60,000 each.

Utilization
-----------

We define utilization as standard-cell area after scan insertion, before the
clock tree, over the core less its macros and their halos. The flow computes
the cell area from the synthesized netlist with every flop counted at the area
of its scan twin, and draws the outline so that this ratio meets the target.

.. list-table::
   :header-rows: 1

   * - level
     - target
     - macro halo
     - core margin
   * - ``nnp_lane``
     - 62%
     - 1.0 um
     - 1.08 um
   * - ``nnp_desc``
     - 60%
     - 1.0 um
     - 1.08 um
   * - ``nnp_tile``
     - (strips and channels)
     - 0.54 um
     - none

The placement rows are cut at the halos, so the free area is the area of the
rows that are left. The floorplan check holds the netlist after scan insertion
to the target within 1.5 points.

Network lane
------------

The lane's height is set by two weight SRAMs (fakeram_256x128, 16.72 by 84 um)
stacked one above the other, flush with the core's top and bottom edges and a
halo pair apart. That gives 630 rows of 0.27 um, a core of 170.10 um.

The twelve weight SRAMs stand as six columns on the west side, away from the pin
edge. Columns 2k (MY) and 2k+1 (R0) face each other across pin channel k, and
each channel holds banks 2k and 2k+1, so the bank select starts with a 2:1 mux
in the channel. The even half-word SRAM of each bank stands at the bottom of its
column and the odd one at the top. Columns that stand back to back are 0.54 um
apart. The activation register file (fakeregfile_64x64) stands 2 um east of the
SRAM block at mid height, with its pins toward the logic (MY). The logic band
fills the rest of the width and meets the pin edge, so the port registers sit
next to their pins and no port wire crosses a macro.

.. list-table:: Lane outline from the first synthesis
   :header-rows: 1

   * - item
     - value
   * - cells, of which registers
     - 40,304, 9,472
   * - cell area after scan
     - 6,565 um2
   * - free area at 62%
     - 10,586 um2
   * - SRAM block width (6 x 16.72 + 3 x 7.0 + 2 x 0.54)
     - 122.40 um
   * - logic band width
     - about 39 um
   * - core
     - 172.422 x 170.100 um
   * - die
     - 174.582 x 172.260 um

A pin channel is 7 um wide, 5 um of rows between the halos. That is sized for
the pre-mux and the SRAM input buffers, and a wider channel would draw other
logic away from the pin edge.

Descriptor partition
--------------------

``nnp_desc`` is as tall as the two lanes and the channel between them
(2 x 172.260 + 12 = 356.52 um), so its width follows from its cell area at 60%.
At the first synthesis that needs 61,701 um2 of free area, a core of 236.682 by
354.240 um and a die of 238.842 by 356.520 um. On the netlist of 09c7a1e
(35,728 um2 after scan) the same rule gives a core of 230.256 um and a die of
232.416 um.

Its 64x256 SRAMs (33.25 by 46.8 um) stand in one column along the west edge and
one along the east edge, mirrored so that their pins face the logic between
them: the west column is MY and the east column R0. Every port pin stands on
those two edges, and the SRAMs block M1 to M4, so a port net that meets an SRAM
crosses it on M6 alone. Each column is therefore not one stack but a bottom
stack flush with the core's bottom edge and a top stack flush with its top
edge, with a halo pair (2 um) between macros. The height left over opens the
pin edge at its middle, where the atom and force band and the first gradient
pins of the lanes stand.

.. list-table:: SRAM columns (heights above the die's bottom edge)
   :header-rows: 1

   * - column
     - bottom stack
     - middle
     - top stack
     - opening
   * - west
     - derivative SRAMs 0 to 2, 1.104 to 145.536 um
     - none
     - neighbor records (128x64) and derivative SRAMs 3 to 5, 187.248 to
       355.296 um
     - 145.536 to 187.248 um
   * - east
     - derivative SRAMs 6 to 8, 1.104 to 145.536 um
     - per-pair SRAM, 154.800 to 201.600 um
     - derivative SRAMs 9 to 11, 210.864 to 355.296 um
     - 145.536 to 154.800 and 201.600 to 210.864 um

Each macro stands on the 48 nm grid, so that its pins lie on M4 tracks. A
bottom stack is 3 x 46.8 + 2 x 2 = 144.4 um tall and starts at the first grid
point in the core, 1.104 um. The west top stack is 21.6 + 3 x 46.8 + 3 x 2 =
168.0 um and ends at the last grid point below the core's top edge, 355.296 um,
so with each macro snapped down it starts at 187.248 um. That leaves the west
edge a 41.712 um opening, 39.7 um between the halos. It holds the band of the
390 atom and force pins (172.76 to 183.76 um) and the first pins of lane 0,
from its first at 158.22 um down to the halo, about 120 of its 1,287. The
neighbor records stand just above the opening, next to the atom pins. The
per-pair SRAM is centred on the core, where no lane has pins (158.22 to 198.30
um), so the east edge opens 9.264 um above and below it, beside about 75
gradient pins of each east lane.

A 3 um strip in front of each SRAM's pin edge, where the crossing nets come
down from M6 among the SRAM's own pins, carries a placement blockage of 50%
density, and so does the area in front of the atom and force band, 10 um in
from the west edge and from 3 um below the channel's height to 3 um above it
(169.26 to 187.26 um). Global placement keeps these areas at half density.
Detailed placement takes a partial blockage as a full one and leaves them
empty, so they take 2,060 um2 of rows. Utilization as defined above stays at
60.0%, and the rows that are left are filled to 62.1% after scan.

The nets of the pins just below or above an opening tend to climb the die edge
on M5 to reach it, where every pin needs M5 for its via stack from M4 to M6.
Global routing therefore takes 80% of M5's capacity within 10 um of the die
edge, over the 20 um of SRAM on either side of each opening, so that those nets
cross the SRAM on M6 instead. The same cut is made for the global route that
guides the detailed router.

The derivative buffer's twelve SRAMs are found as the 64x256 instances that
share one name pattern, and the per-pair SRAM as the one that differs.

Tile
----

The tile's outline is the sum of its parts:

* width: west strip 20 + lane + channel 12 + ``nnp_desc`` + channel 12 + lane,
* height: south strip 12 + ``nnp_desc`` + north strip 12, rounded up to a row.

The lane's height is fixed by its SRAMs and its width by its cell area. At the
planned 75,000 cells ``nnp_desc`` would be about 114 um wide and the tile about
500 by 381 um, or 1.31:1, and 1.4:1 would need the lanes below their specified
utilization. With ``nnp_desc`` as synthesized (232.416 um since its SRAM
columns were split) the tile is 625.6 by 380.7 um, or 1.64:1.

The west strip was first 12 um wide like the others. Every port but the
multicast bus enters there with its port register, and at 12 um the router left
thousands of markers in it and at the junction beside ``nnp_desc``'s stream
pins (run record "Top congestion and the west strip"). It is an edge strip, not
a channel between partitions, so it takes the 8 um more.

.. list-table:: Partitions in the tile
   :header-rows: 1

   * - instance
     - place
     - orientation
   * - lane 0
     - south-west
     - R0
   * - lane 1
     - north-west
     - MX
   * - lane 2
     - south-east
     - MY
   * - lane 3
     - north-east
     - R180
   * - ``nnp_desc``
     - middle, full height
     - R0

Lane k is found as the lane whose ``desc_valid`` comes from ``nnp_desc``'s
``desck_valid``. With these orientations every lane's pin edge faces
``nnp_desc`` and its descriptor pins stand next to the tile's middle row.

Pins
----

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - ports
     - layer
   * - ``nnp_lane``
     - east (pin edge)
     - ``desc_*``, ``grad_*`` (1,287)
     - M4
   * - ``nnp_lane``
     - south
     - ``clk``, ``rst_n``, ``wt_wr_*``, scan (160)
     - M5
   * - ``nnp_desc``
     - west
     - ``desc0_*``, ``grad0_*``, ``desc1_*``, ``grad1_*``; ``atom_*`` and
       ``force_*`` in the middle
     - M4
   * - ``nnp_desc``
     - east
     - ``desc2_*``, ``grad2_*``, ``desc3_*``, ``grad3_*``
     - M4
   * - ``nnp_desc``
     - south
     - ``clk``, ``rst_n``, ``par_*``, ``idle``, scan
     - M5
   * - ``nnp_tile``
     - west
     - atom, force and AXI4-Lite ports, clock, resets, ``axi_clk_en``, scan
     - M4
   * - ``nnp_tile``
     - north
     - ``mcast_in_*``, half over each vertical channel
     - M5
   * - ``nnp_tile``
     - south
     - ``mcast_out_*``, half over each vertical channel
     - M5

The lane's crossing pins stand one every other M4 track (0.096 um), starting
14 um from its middle-facing edge, and run 123.5 um along it. ``nnp_desc``
repeats the same heights for lanes 0 and 2 and mirrors them about its middle for
lanes 1 and 3, so every bit runs straight across its channel. The 14 um leave
the middle 37 um of ``nnp_desc``'s west edge to the 390 atom and force pins,
which face the channel between the two west lanes.

The weight-write, reset, clock and scan pins of a lane face the north or south
strip, which carries the top's east-west wiring. The pins of each level are
placed by the level's own script from the lane's pin plan, so the two sides of a
crossing cannot drift apart.

Channels
--------

Every channel and the north and south strips are 12 um wide, the west strip
20 um.

.. list-table:: Tracks across 12 um
   :header-rows: 1

   * - channel
     - direction of the wires
     - tracks
     - wires
   * - vertical, lane to ``nnp_desc``
     - north-south
     - M3 333, M5 250, M7 187: 770
     - 257 multicast
   * - vertical, lane to ``nnp_desc``
     - east-west
     - M4 250, of which every other one at the pins
     - 1,287 a lane, over 123.5 um
   * - horizontal, between the west lanes
     - east-west
     - M2 333, M4 250, M6 187: 770
     - 390 atom and force
   * - north and south strips
     - east-west
     - M2 333, M4 250, M6 187: 770
     - about 230 (weight write, parameters, reset, scan)

The multicast bus has its first stage in the north strip and its second in the
south strip, with the bus split between the two vertical channels. The flow
holds each stage at its pins through global placement, because the placer
otherwise spreads both stages down the vertical channels, where the lanes'
crossings run. No top wire is to run over ``nnp_desc``, because the top has no
cells there to repeat it.

The atom and force wires cross the west channel between two lanes, about
180 um with no cell site on the way. A column of 16 um in the middle of that
channel is blocked to global placement only, so that the repairs can put one
repeater on each wire there and no logic moves in. Unbroken, the wires reached
transitions of 255 ps against 150 ps.

Each lane takes its weight write from a register stage of its own, held through
global placement in the lane's strip halfway between the west edge, where the
register block stands, and the lane's weight pins. The AXI clock gate is held
beside the ``axi_clk_en`` pin, which the tree builder must leave in place,
because the enable arrives with its 300 ps port budget spent.

Crossing budgets
----------------

Every partition port is registered next to its pin, so a crossing is one
register-to-register path. We split the 678 ps period as follows:

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - clock uncertainty
     - 20 ps
   * - the sending partition, register to pin
     - 258 ps
   * - the channel and the top's wire
     - 142 ps
   * - the receiving partition, pin to register and setup
     - 258 ps

Each partition therefore sees 400 ps outside its ports, in and out, counted
from the mean clock arrival at its registers. The top's own paths into the
partitions (atom, force, parameters, weight write, reset) use the same split.
In scan shift the ports take 4,000 ps of the 10 ns period.

Power
-----

The partitions carry M1 and M2 rails, M5 straps of 0.12 um at a 4.32 um pitch
and M6 straps of 0.288 um at an 8.64 um pitch. The M6 straps are the partition's
supply pins. The SRAMs' M4 rails are joined to the M5 straps that cross them.

The top adds M5 and M6 straps in its strips and channels, M7 straps of 0.544 um
at a 10.8 um pitch over the whole tile, which join the partitions' M6 pins, and
a mesh of 2.0 um straps on M8 and M9, VDD and VSS 1.6 um apart, at a 21.6 um
pitch. Vias between M6 and M7 use a cut pitch of 0.078 um and those between M8
and M9 0.114 um, because the grid generator's default cuts stand closer than the
rules allow. This mesh was sized for the top's own cells. With the partitions'
785 mW drawn through it the drop is 9.87%, against the top's 1.8% share, and the
grid is to be reworked below M8, where most of that drop lies.

Scan
----

Each level has eight chains. The flow swaps every flop for its scan twin after
the floorplan and stitches the chains by place after the first global
placement. In a partition the flops are cut into eight groups by x, and each
chain walks from its scan input to the nearest flop not yet taken, ending on the
flop nearest its scan output. In the tile each chain runs through the
partitions as the RTL connects them, and every top flop joins the hop between
two scan ports that it lengthens least. No chain ends on a synchronizer's first
stage. SDFH has only QN, so the chains invert.

Clock trees
-----------

Every level has one tree from its ``clk`` pin, built after placement from
BUFx4 to BUFx12 cells with a BUFx12 root, its wires estimated on M5 and a
transition of at most 60 ps at the registers. The SRAM and register file clock
pins are set 40 ps ahead of the flops, which the builder realizes as skew. The
AXI clock gate hangs on the same tree, so both domains share its trunk. The
top's tree reaches the partitions' ``clk`` pins and balances its own registers
against the partitions' insertion delays, which their Liberty views give as
clock tree path arcs.

.. list-table::
   :header-rows: 1

   * - level
     - register latency at SS
     - skew
     - build
   * - ``nnp_lane``
     - 269 to 321 ps
     - 52 ps
     - 29c8530
   * - ``nnp_desc``
     - 423 to 465 ps
     - 42 ps
     - 09c7a1e
   * - ``nnp_tile``, own registers
     - spread over 36 ps
     - 406 ps with the partition pins
     - e4c88bd

The top's tree reaches the partitions' ``clk`` pins early, by their insertion
delay (the lanes' 200 to 290 ps and ``nnp_desc``'s 357 to 474 ps), so the
builder's own skew figure, which counts those pins, is large by design. The
top's own registers lie within 36 ps of one another on the routed layout of the
west strip change. The AXI clock gate is held at its enable's pin, and the
top's clock routes on M6 and M7, clear of the crossings' congestion.

Checks after routing
--------------------

The sign-off run times the top with the partitions as their Liberty views, so
it never sees a partition's own paths as the top drives them. We therefore also
time the tile flat. The top is linked with the final netlists of ``nnp_desc``
and of the four lane copies, each level's extracted parasitics are read under
its instance, and the top's functional constraints are applied with the clocks
propagated through the built trees. Setup is timed at SS and hold at FF, one
corner in each session. Each run reports WNS and TNS, the worst paths, and the
worst path between each pair of regions, where a region is the top or one
partition instance. A level can be timed alone in the same way, with its ports
as the boundary. ``make flat-timing`` fails on a negative slack unless
``signoff/pending`` holds a row ``LEVEL/flat_timing`` with its reason.

``make targets-check`` holds each level's final DEF to the targets below. The
DEF must be the one that the level's sign-off report was made from, and the
flat runs must be newer than that report. Fill, decap and tap cells are left
out of every count.

.. list-table::
   :header-rows: 1

   * - target
     - measured
     - limit
   * - SLVT share
     - ``*_ASAP7_75t_SL`` cells over all standard cells of the level
     - at most 28%
   * - hold buffers
     - area of the HB cells and of the buffers that hold repair inserts
       (``hold`` and a number), over the standard-cell area
     - at most 7% after B0 (printed at A0)
   * - channels
     - gap between the facing edges of two partitions with nothing between
       them, in the top's DEF
     - at most 12 um
   * - B0 step
     - hold endpoints within 10 ps at FF and data nets above 110 ps at SS, from
       the flat runs
     - at most 3% of the level's instances

The hold endpoints are counted within 10 ps because B0 adds 5 ps of hold
uncertainty and flat timing reads up to 5 ps worse than a block alone. An
endpoint counts in the level that holds it. A net's transition is the worst at
any of its loads off the clock network, and the net counts in the level of its
driver. A partition counts an item once for all its copies, from its own flat
run and from the top's.
