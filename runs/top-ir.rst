Top grid from the voltage map
=============================

The top's static drop was read with sign-off's power and IR checks alone
(``signoff run signoff/nnp_tile.toml --only power,ir``, each run in its own
folder) on the tile of 580.554 by 412.020 um, fed at the bump sites that
``scripts/bump_sources.py`` writes from the top's DEF. Each lane counts with
the 86.1 mW of its own recorded run. ``nnp_desc`` has no sign-off report of its
own on its new floorplan, so it counts only with its SRAMs' Liberty power, and
its GDS for these runs was streamed from its global-route stage. The total is
369 mW. Every figure below is therefore an estimate that leaves out most of
``nnp_desc``'s 150 mW or so of logic.

Where the drop lies
-------------------

The voltage map (``ir/VDD.voltage.csv``) gives the cells' and partitions'
terminals only, all on M1, so the drop by layer was taken from the current map
(``ir/VDD.current.csv``), which gives every grid segment with its current. Each
segment's resistance was taken from the sheet resistances that sign-off uses
(M6 0.38, M7 to M9 0.401 ohm a square) and the strap widths of the grid, and
each via array's from its cut count, and the drop was summed along the path of
least drop from the bumps to the worst M6 node. That sum came within 1.5 mV of
sign-off's worst drop in each case below.

Sign-off takes each partition's current at the middle of each of its M6 supply
pins, so a lane's 123 mA enter the top's grid along one column at the lane's
middle. That current crosses M8 and M7 to the column and then runs along the
partition's M6 straps from the nearest M7 join.

.. list-table:: Worst VDD drop and its parts (mV)
   :header-rows: 1

   * - grid
     - VDD (VSS)
     - M8
     - M7
     - M6 between joins
     - M6 to M7 cuts
   * - M7 0.544 um every 10.8 um, M8 2.0 um every 21.6 um (f01637f's grid)
     - 4.77% (4.35%)
     - 8.7
     - 16.1
     - 5.3
     - 1.7
   * - M7 1.0 um every 5.4 um everywhere, M8 every 10.8 um
     - 2.61% (2.28%)
     - 7.5
     - 2.6
     - 5.8
     - 0.6
   * - M7 as at first in the channels and 0.9 um every 2.7 um over the
       partitions, M8 every 7.2 um (kept)
     - 1.65% (2.01%)
     - 1.1
     - 1.0
     - 6.7
     - 0.4

M9 takes under 0.1 mV in every case: the bumps stand on its straps.

Fix and what it cost
--------------------

* A wider, denser M7 everywhere took tracks from the top's wires at
  ``nnp_desc``'s atom and force band, and the router left 61 markers there. M7
  therefore keeps its first pitch in the channels and strips, and a partition
  grid lays 0.9 um straps every 2.7 um over the partitions, where the top
  routes no signal.
* M8 at 2.0 um every 5.4 um broke M8's wide-metal spacing at the die edge (151
  router markers on M8), so it stands every 7.2 um with 1.6 um of spacing.
* A pair of M7 joins astride each partition's middle, where sign-off draws the
  current, was tried and not kept: the top's setup went to -17.8 ps.

The kept grid leaves the worst VSS drop at 2.01% (14 mV at ``u_lane1``, 100.59,
306.016 um) against the top's 1.8%, and most of the drop now lies on the
partitions' M6 straps between the joins. The next steps are a join over each
pin's middle that keeps the top's setup, and the run with ``nnp_desc``'s own
power once it has a sign-off report.

Joins at the lanes' middle (tried, not kept)
--------------------------------------------

The whole A0 run on the layout of d28a4dc still read VSS 1.98% at ``u_lane1``
(13.9 mV) and VDD 1.47% (10.3 mV at ``u_lane3``), with each lane counted at its
own 85.3 mW. The lanes' current enters at the middle of their M6 supply straps,
at x = 80.622 um in the lane. Over the lanes the M7 straps of 0.9 um every 2.7
um put a VDD join 0.07 um from that point and the two nearest VSS joins 1.32 and
1.38 um from it. Taking the 6.7 mV that the first section found on M6 for VSS
as the cost of that distance, joins closer to the middle for both rails were
expected to bring VSS to about 11.4 mV (1.63%) and VDD to about the same.

A trial grid laid M7 over the lanes at 0.544 um every 1.792 um, with its offset
computed from the lane's width so that a VDD join stood 0.2 um from the middle
and a VSS join 0.696 um from it (1.096 um on the other side); ``nnp_desc`` kept
its 2.7 um grid. ``signoff run --only power,ir,lvs`` on the top built with it
on b7dd87c's partitions reads::

   OPEN  ir           1 of 2 items passed, 1218 s
           fail drop/VSS: 1.9731 % (at most 1.8), 13.8 mV at u_lane3 (515.418, 306.112)

and VDD 1.61% (11.3 mV at ``u_lane3``) in the run before it. VSS moved by 0.1
mV and VDD grew by 1 mV, so the drop at the lanes' middle does not come from
the distance to the nearest M7 join, and the estimate above was wrong. The
trial grid is not kept. The next step is to read the VSS current map of this
run along the lane's straps, where the first section's split by layer no longer
holds.
