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
counts only its own cells, with the partitions as black boxes. ``nnp_desc`` is
now synthesized with 60 ps of setup uncertainty in place of 20, and SLVT priced
at 0.3 in place of 0.5, as a margin for its layout that costs 0.14% of area.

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

The lane's height comes from the tile's shape. With the lane at about 30,100
um2 and ``nnp_desc`` at about 83,000 um2, a lane 188 um tall makes ``nnp_desc``
388 um tall (two lanes and a channel) and the tile about 582 by 412 um, or
1.41:1. The lane therefore takes 188 um as its die height, 688 rows of 0.27 um
in a core of 185.76 um.

Two weight SRAMs (fakeram_256x128, 16.72 by 84 um) stand one above the other a
halo pair apart, 170 um in all, in the middle of that height. The 7.9 um of
rows left over lie above and below the SRAM block, and the logic band keeps the
pin edge. Each SRAM is snapped to the 48 nm grid away from the stack's middle,
so that its pins lie on M4 tracks and the pair stays 2 um apart.

The twelve weight SRAMs stand as six columns on the west side, away from the pin
edge. Columns 2k (MY) and 2k+1 (R0) face each other across pin channel k, and
each channel holds banks 2k and 2k+1, so the bank select starts with a 2:1 mux
in the channel. The even half-word SRAM of each bank stands at the bottom of its
column and the odd one at the top. Columns that stand back to back are 0.54 um
apart. The activation register file (fakeregfile_64x64) stands 2 um east of the
SRAM block at mid height, with its pins toward the logic (MY). The logic band
fills the rest of the width and meets the pin edge, so the port registers sit
next to their pins and no port wire crosses a macro.

.. list-table:: Lane outline from the netlist at RTL freeze
   :header-rows: 1

   * - item
     - value
   * - cells
     - 40,304
   * - free area at 62%
     - 10,596 um2
   * - SRAM block width (6 x 16.72 + 3 x 7.0 + 2 x 0.54)
     - 122.40 um
   * - logic band width
     - about 25 um
   * - core
     - 159.084 x 185.760 um
   * - die
     - 161.244 x 187.920 um (30,301 um2)

A pin channel is 7 um wide, 5 um of rows between the halos. That is sized for
the pre-mux and the SRAM input buffers, and a wider channel would draw other
logic away from the pin edge.

Descriptor partition
--------------------

``nnp_desc`` is as tall as the two lanes and the channel between them
(2 x 187.920 + 12 = 387.840 um, a core of 385.56 um), so its width follows from
its cell area at 60%. On the netlist at RTL freeze (35,728 um2 after scan) that
gave a core of 211.896 um and a die of 214.056 by 387.840 um (83,020 um2). The
registers at the derivative SRAMs bring it to 39,400 um2 after scan, a core of
227.880 um and a die of 230.040 by 387.840 um (89,219 um2), 4.5% over the
die-area goal that the RTL freeze set.

Its west and east edges are port edges. Each lane's 1,287 crossing pins stand
in a span of 70.6 um next to the middle row, and the 390 atom and force pins
spread over the 38 um between the two west lanes' spans. No SRAM stands in
front of these spans, so every port register sits next to its pin and every
port net reaches the logic without crossing a macro. The SRAMs (64x256, 33.25
by 46.8 um) stand where the port edges have no pins and in the middle:

.. list-table:: SRAMs of ``nnp_desc`` (die coordinates, um)
   :header-rows: 1

   * - place
     - SRAMs
     - orientation, pins toward
   * - west edge, south and north corners
     - derivative SRAMs 0 and 1 (y 1.1 to 96.7), 2 and 3 (y 291.0 to 386.6)
     - MY, east
   * - east edge, south and north corners
     - derivative SRAMs 4 to 7, at the same heights
     - R0, west
   * - middle of the south edge
     - derivative SRAMs 8 (R0) and 9 (MY), back to back
     - west and east
   * - middle of the north edge
     - derivative SRAMs 10 (R0) and 11 (MY), back to back
     - west and east
   * - middle of the die
     - per-pair SRAM, with the neighbor records (128x64) above it
     - R0, west

A corner stack is two SRAMs a halo pair apart, 95.6 um tall, and ends 5.6 um
short of the nearest crossing pin. The back-to-back pairs leave about 38 um of
logic between them and the corner stacks, so every SRAM's pin edge faces open
logic. A 3 um strip in front of each pin edge is kept at half density by global
placement, and detailed placement leaves it to the pin wires. The strips and
the keep-out in front of the atom and force band are cut where a tap column
crosses them. After the last route they get plain fillers, which carry only the
rails, because an empty strip would cut its rows' n-well into pieces without a
tap.

Each gradient port register starts level with its pin, just inside the edge of
its lane's span, and is held there through global placement. Left free, the
east lanes' registers were drawn up to 60 um into the die by the force scatter,
and the input paths behind them missed the 400 ps crossing budget.

The descriptor word is built in the port register of the lane that receives it,
eight BF16 values a cycle, so only the registered 128-bit group and its write
enables cross the die to the four port sets. With one output word copied into
four port registers, each of its 1,024 bits ran along both port edges from one
lane's pins to the other's and crossed the atom and force band, and the west
edge's middle did not route.

This arrangement was chosen at global route against a spine of SRAMs down the
middle, three rows along the north and south edges, two SRAMs in each corner
and two in a row along the north and south edges in each corner (run record
"Floorplan revision of nnp_desc"). Rows put up to 1,042 pin nets into each 10 um pin
channel, and a spine cuts the logic in two. The derivative buffer's twelve
SRAMs are found as the 64x256 instances that share one name pattern, and the
per-pair SRAM as the one that differs.

Tile
----

The tile's outline is the sum of its parts:

* width: west strip 20 + lane + channel 12 + ``nnp_desc`` + channel 12 + lane,
* height: south strip 12 + ``nnp_desc`` + north strip 12, rounded up to a row.

With the lane at 161.244 by 187.920 um and ``nnp_desc`` at 227.988 um wide,
the tile is 594.486 by 412.020 um (244,940 um2), or 1.443:1. The locked goals
are 1.35 to 1.45:1 and at most 246,000 um2.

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

The lane's crossing pins stand on every other M4 track and every other M6
track (0.096 and 0.128 um), starting 14 um from its middle-facing edge, and run
70.6 um along it. ``nnp_desc`` repeats the same heights for lanes 0 and 2 and
mirrors them about its middle for lanes 1 and 3, so every bit runs straight
across its channel. The 14 um leave the middle 40 um of ``nnp_desc``'s west
edge to the 390 atom and force pins, which come through the channel between the
two west lanes.

Every level lays its M6 tracks from 0.020 um rather than the kit's 0.016 um.
Under the mirror of lanes 1 and 3, a pin's height becomes the lane's height
less its own, so M4 (offset 0.012, pitch 0.048) and M6 (pitch 0.064) pins can
both land on the top's tracks only if the two offsets agree modulo 8 nm. With
the kit's offset the mirrored lanes could keep M4 pins alone, on every M4
track (61.8 um a lane), and those pins left ``nnp_desc``'s detailed route at
140,780 markers. The top places the lower lanes and ``nnp_desc`` at y 12.096
um and the upper lanes at 211.992 um, where all 5,120 crossing pins of the
four lanes stand on its tracks.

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
     - M4 250 and M6 187, every other one at the pins
     - 1,287 a lane, over 70.6 um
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

The top adds M5 and M6 straps in its strips and channels and M7 straps of
0.544 um at a 10.8 um pitch there. Over the partitions M7 is 0.9 um at a 2.7 um
pitch, and these straps join the partitions' M6 pins. Each block's straps are
placed from its own width, the first pair at least 0.5 um inside its west edge
and the last 0.3 um inside its east edge, so that no strap hangs over an edge
where the channel's M6 straps would run up to it across the block's M6 pins. M8 carries 2.0 um straps
at a 7.2 um pitch and M9 2.0 um straps at a 21.6 um pitch, VDD and VSS 1.6 um
apart, fed at the bump sites. Vias between M6 and M7 use a cut pitch of 0.078
um and those between M8 and M9 0.114 um, because the grid generator's default
cuts stand closer than the rules allow.

These pitches come from the top's voltage map (run record "Top grid from the
voltage map"). Sign-off draws each partition's current at the middle of each of
its M6 supply pins, so a lane's 123 mA reach the top's grid along one column.
On the first grid, M7 at 10.8 um and M8 at 21.6 um, the worst drop was 4.77%,
half of it on M7. On the present grid, with each lane at the 85.3 mW of its
own sign-off run, it is 1.47% on VDD and 1.98% on VSS at the lanes' middle
(layout of d28a4dc). The 2.5% a rail is shared as
0.7% in a partition and 1.8% in the top.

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
transition of at most 60 ps at the registers. ``nnp_desc`` also takes BUFx16f
and BUFx24, with a BUFx24 root, because 5% OCV on the branches of its deeper
tree that two neighbouring registers do not share cost its arithmetic paths
35 to 47 ps. The SRAM and register file clock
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
     - 394 to 440 ps (8 to 10 levels)
     - 46 ps
     - 42c912d
   * - ``nnp_tile``, own registers
     - spread over 36 ps
     - 406 ps with the partition pins
     - e4c88bd

The top's tree reaches the partitions' ``clk`` pins early, by their insertion
delay (the lanes' 200 to 290 ps and ``nnp_desc``'s own), so the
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
