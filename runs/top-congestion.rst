Top congestion and the west strip
=================================

The top had never routed clean. At the last landing its detailed route left
9,919 markers and its setup on estimated wires was -237 ps. This session took
it to a clean route that meets setup (+1.9 ps) and hold (+11.8 ps) on extracted
wires.
Every run below used the partition views of 09c7a1e (``nnp_desc`` from its
clock tree stage, so the figures through it are estimates) and was judged at
global route, with a detailed route only on the last one.

Causes
------

Three causes showed in the paths and the congestion report, one after the other.

* The multicast stages stood in the vertical channels. The placer spread both
  stages along the channel to share the 360 um between them, where the lanes'
  1,287 crossing wires a lane run. They are now held at the north and south
  pins through global placement, as the plan has it.
* The weight write crossed the tile in one cycle, about 450 um from the
  register block to the east lanes' pin registers, and failed by 64 ps after
  the tree. Each lane now has a register stage of its own in the RTL, which
  starts halfway along the lane's strip. Held beside the lanes, the stages only
  moved the long hop to their own inputs (-122 ps).
* The west strip was full. Every port but the multicast bus enters there with
  its port register, and the router's markers lay in two heaps: 3,004 beside
  the control pins and 4,567 at the junction beside ``nnp_desc``'s stream pins,
  mostly on M3, M5 and M7. The strip is an edge strip, not a channel between
  partitions, so we widened it from 12 to 20 um. The tile grows from 618.0 to
  626.0 um.

Two smaller fixes went in on the way. The AXI clock gate is held beside its
enable's pin, where the tree builder used to move it 200 um away, and the top's
clock routes on M6 and M7 (``clock_min_layer``), which the crossings leave
nearly free. With the clock on M4 and up, the branch to the stream registers
ran through the junction, and hold at global route was -18.5 ps.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - overflow at global route (tracks, edges short)
     - setup after the tree (ps)
     - setup, hold at global route (ps)
     - kept
   * - last landing, nothing held
     - 14,156, 1,320
     - -111.9
     - not recorded
     - 
   * - multicast held, weight stages beside the lanes, clock gate held
     - 2,293, 819
     - -101.2
     - -127.7, -18.5
     - yes
   * - the same, clock on M6 and M7
     - 2,285, 843
     - -101.2
     - -128.1, +0.6
     - yes
   * - AXI registers in a block at the clock gate
     - 8,964, 2,878
     - -2.7
     - -142.2, -4.5
     - no
   * - weight stages free
     - 6,957, 2,052
     - -105.6
     - -127.6, +10.3
     - no
   * - weight stages halfway along the strip
     - 5,818, 1,365
     - -22.5
     - -40.2, +11.6
     - yes
   * - 40 um open at both ends of each horizontal channel
     - 10,836, 2,911
     - -92.1
     - -116.2, +6.6
     - no
   * - 30 um open at the west channel's end by ``nnp_desc``
     - 5,552, 1,672
     - -9.6
     - -52.9, +2.9
     - no
   * - the atom buffer's slots in a window of the west channel
     - 40,489, 16,631
     - not read
     - +0.8, -20.9
     - no
   * - west strip 20 um
     - 3, 0
     - 0.0
     - +5.0, -16.5
     - yes

With the weight stages halfway, the detailed route still left 8,247 markers,
which is what located the west strip. Any opening of the horizontal channels
drew cells onto the atom and force wires and made the overflow worse.

Result
------

With the west strip at 20 um the detailed route ends with no marker, and the
repair on routed wires extracts the layout::

   router_violations 0
   setup_wns -4.80
   setup_tns -4.80
   hold_wns -3.45

That repair still left 292 transition and capacitance misses, up to 255.7 ps
against 150 ps, all on the atom and force wires that cross the west channel
unbroken, about 180 um from the west strip to the junction. The channel's
middle 16 um are now blocked to global placement only (a soft blockage), so the
repairs can put one repeater on each wire there while no logic moves in. A first
try with that column fully open drew logic into it and overflowed (12,570
tracks at global route), and was stopped.

.. list-table::
   :header-rows: 1

   * - run
     - router markers
     - setup (ps)
     - hold (ps)
     - transition and capacitance misses
   * - west strip 20 um
     - 0
     - -4.8
     - -3.5
     - 292
   * - and a repeater column in the west channel
     - 0
     - +1.9
     - +11.8
     - 0

The last row is the route report on extracted wires after the repair on routed
wires (two rounds, setup -2.4 ps after the first). Its global route had 36
tracks over and no edge short. The top now has no open item of its own in
``signoff/pending``.

Not run: a full sign-off of the top (its partition views for ``nnp_desc`` are
estimates from the clock tree stage, and ``nnp_desc`` does not route clean),
flat timing, and the top's IR analysis.
