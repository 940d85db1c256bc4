nnp_desc's setup: synthesis and layout effort
=============================================

The layout of 73eebd1 missed setup by 41.3 ps at SS at sign-off, on a
derivative SRAM's read register and on the arithmetic of the pair and triplet
stages, and its B0 ECO was held to no loss of setup. This record covers the
three builds that followed, the two changes that were kept, and what they did
to the B0 ECO and to the top.

Causes
------

The read path of ``g_bank[9].rdata_q[91]`` was the SRAM's access and one bare
wire of 430 ps. The read registers stand 150 to 260 um from their SRAMs, next
to the triplet stage and the scatter that read them (median distance per SRAM
144 to 262 um on 73eebd1's layout), and 2,743 of the 3,072 read wires had no
repeater. Only four of them missed, but which four depends on the draw.

On the arithmetic the synthesizer's own estimate was 41 ps short of the clock
with the 40 ps margin of 3c1b385, and its note named the longest effort as
worth about 3% of the period. The layout's setup repair ran at the layout
tool's normal effort at every stage.

Builds
------

Every figure is the flow's setup at SS, in ps, except the last column.

.. list-table::
   :header-rows: 1

   * - build
     - after the tree's repair
     - global route
     - detailed route
     - routed repair
     - sign-off
   * - 73eebd1
     - -56.8
     - -66.5
     - -45.3
     - -41.2
     - -41.3
   * - synthesis at the longest effort, wires over 150 um repeated (ad9614c)
     - -57.9
     - -78.0
     - -49.1
     - -41.8 after two rounds, stopped
     -
   * - the same at high layout effort up to global route (42c912d)
     - -13.9
     - -44.9
     - -39.4
     - -1.3
     - -1.2
   * - the same with the routed repair at high effort too
     - -13.9
     - -44.9
     - -39.4
     - -2.7 with hold at 0.2 ps, stopped
     -
   * - the same with the slew rounds at B0's limit (0cfc955, delivered)
     - -13.9
     - -44.9
     - -39.4
     - -1.7
     - -1.3

Synthesis at the longest effort took the estimate from -41 to -27 ps and the
netlist from 251,079 to 244,950 cells, in 215 s. The limit of 150 um on an
unbuffered wire buffered 1,836 long wires before the tree, the SRAM read wires
among them. Neither changed the routed result by itself: the tree's repair at
normal effort lost the synthesis gain again.

At high effort the setup repair searches longer and places again around the
logic that it rebuilds. The tree's stage went from -57.9 to -13.9 ps (setup was
+7.0 ps before its hold repair), global route from -78.0 to -44.9 ps with TNS
-8.9 ns against -47.6 ns, and the routed repair from its first round at -10.9
ps to -1.3 ps. The tree stage took 594 s against 147 s. The same effort in the
routed repair lost hold down to 0.2 ps and was not kept.

Sign-off
--------

``signoff run --only slack,electrical,rtl,equiv`` on the layout of 42c912d::

   PASS  equiv        6 of 6 items passed, 144 s
   PASS  rtl          7 of 7 items passed, 1566 s
   FAIL  electrical   7 of 13 items passed, 3527 s
           fail slew/func/SS: 1 pins over; worst rebuffer309722/A 0.1606 ns (at most 0.15)
   OPEN  slack        35 of 36 items passed, 3532 s
           fail setup/func/SS: -0.001231 ns, u_deriv.u_triplet.u_math.unit_digits_8[1][51]$_DFF_P_/QN
                to u_deriv.u_triplet.u_math.row_term_k[402]$_DFF_P_/D; 10 of 92316 endpoints miss,
                by 0.004554 ns in all

Setup passes at TT and FF, and hold is +6.1 ps. The one slew miss is a
repeater on a read wire of ``g_bank[9]`` whose driver was still a BUFx10 after
the routed repair's two slew rounds, each of which steps a driver one size.

On the delivered layout of 0cfc955, whose routed repair differs only in its
last slew rounds (below)::

   PASS  equiv        6 of 6 items passed, 164 s
   PASS  rtl          7 of 7 items passed, 1614 s
   PASS  electrical   13 of 13 items passed, 3737 s
   OPEN  slack        35 of 36 items passed, 3741 s
           fail setup/func/SS: -0.001293 ns, u_scatter.u_force.f1_s[2]$_DFF_P_/QN to
                u_scatter.u_force.f2_part[1][0][24]$_DFF_P_/D; 13 of 92316 endpoints miss,
                by 0.007733 ns in all

Setup at TT is +75.9 ps and at FF +109.6 ps, and hold at FF +6.6 ps. The rtl
check leaves 4,120 of 143,810 compare points on 20,000 random cycles, as on the
last netlists. The die is 227.988 by 387.840 um (88,423 um2), narrower by 2 um
for the smaller netlist, and 21.6% of the cells are SLVT (17.6% before).

The B0 ECO
----------

On that layout the B0 ECO started at -1.3 ps with 871 nets between 110 and
150 ps, most of them repeaters that the setup repair had added. Its first round
read -35.7 ps and its second -190.9 ps, and it was stopped. The routed repair's
slew rounds now step drivers up to four times, and on ``nnp_desc`` they aim at
B0's 110 ps (``routed_slew_at_b0``). The routed repair of 42c912d's layout is
repeated exactly at the same thread count up to those rounds, which then
resized 560, 366, 339 and 318 drivers, for 0.4 ps of setup (-1.3 to -1.7 ps)
and hold from 6.3 to 3.6 ps, which the hold rounds after them brought back to
6.6 ps. The one miss over 150 ps is gone.

The B0 ECO on that layout::

   start: setup -1.7 ps, hold 1.6 ps at B0, slew misses 544
   round 1: setup -1.6 ps, hold 4.5 ps, shift hold 4.5 ps, slew misses 10
   round 4: setup -1.5 ps, hold 4.5 ps, shift hold 4.5 ps, slew misses 4
   changed instances: 30 added, 346 resized, 26 moved, 402 of 313846 (0.13%)
   setup against the A0 database at SS: -1.7 ps, then -1.5 ps
   setup against the A0 database at FF: 106.8 ps, then 106.8 ps

``signoff run --only slack,electrical,frozen`` on that B0 database::

   PASS  frozen       5 of 5 items passed, 438 s
   OPEN  electrical   11 of 13 items passed, 3464 s
           fail slew/func/SS: 5 pins over; worst rebuffer18778/A 0.132 ns (at most 0.11),
                rebuffer50716/A 0.1117 ns (at most 0.11)
   OPEN  slack        35 of 36 items passed, 3468 s
           fail setup/func/SS: -0.001231 ns, grad0_data[232] to grad_data_q[232]$_DFF_P_/D;
                12 of 92316 endpoints miss, by 0.005758 ns in all

.. list-table::
   :header-rows: 1

   * - sign-off
     - A0 (0cfc955)
     - B0 ECO
   * - setup at SS
     - -1.3 ps, 13 ends, TNS -7.7 ps
     - -1.2 ps, 12 ends, TNS -5.8 ps
   * - setup at TT and FF
     - +75.9 and +109.6 ps
     - +75.9 and +109.6 ps
   * - hold at FF
     - +6.6 ps (5 ps uncertainty)
     - +4.6 ps (10 ps)
   * - slew misses
     - none over 150 ps
     - 5 over 110 ps, worst 132.0 ps

The ECO loses no setup at any corner. Its own timing read the same four worst
slew pins after its fourth and last round; the worst of them first showed
after that round's route. An ECO with six rounds in place of four was tried on
the same database and is not kept: its fifth and sixth rounds left 2 misses
in its own timing (setup -1.5 ps, hold +4.5 ps).

The top
-------

nnp_desc's new width put the last VSS strap of the top's M7 grid over the
block 0.13 um beyond its east edge, since pdngen keeps a strap that lies within
the block and its halo. The channel's M6 straps ran up to it and closed in the
block's M6 pins, and the top's detailed route left 131 markers at that edge.
Each block's straps now start at least 0.5 um inside its west edge and end
0.3 um inside its east edge, and the top routes with no marker.

Sign-off (``--only slack,electrical``) of the top on 42c912d's partitions read
setup -6.2 ps at SS on the ``force_ready`` ends and hold +9.3 ps at normal
effort, and +3.4 ps and +11.0 ps at high effort, which the top now uses. On
0cfc955's partitions::

   PASS  electrical   13 of 13 items passed, 151 s
   FAIL  slack        34 of 37 items passed, 151 s
           fail setup/func/SS: -0.001273 ns, force_ready to u_force_out.force_data[34]$_DFFE_PP_/D;
                3 of 13142 endpoints miss, by 0.00237 ns in all
           fail min_period/func/SS: -0.001349 ns, u_desc/clk

Hold passes (+6.1 ps), so the top's pending hold row is gone. The top's stages
did not depend on the partitions' timing views, only its floorplan on the SS
view, so on a partition with an unchanged LEF the top kept its old placement
and tree; every stage now depends on each partition's LEF and SS and FF views.

The top's B0 ECO first kept +1.3 ps at SS and left no slew miss, but stopped
at its own check at FF::

   setup against the A0 database at SS: 1.3 ps, then 1.3 ps
   setup against the A0 database at FF: 136.8 ps, then 135.1 ps
   Error: b0.tcl, 337 the ECO lost setup against the A0 database at FF

Its one delay cell went to ``force_data[110]`` for B0's hold (-1.4 ps at its
start in its own reading), and the setup repair that follows such cells, to win
the delay back at SS, sized the ``force_ready`` tree and took 1.6 ps at FF from
``force_data[65]``, the end that is worst at FF (arrival 902.3 to 903.9 ps).
That repair now runs as a trial and is taken back where setup at SS or FF ends
worse. On the top it was kept, and the ECO ended well ahead of its start::

   round 1: setup repair after the delay cells kept
   round 1: setup 4.8 ps, hold 2.4 ps, shift hold 2.3 ps, slew misses 27
   round 4: setup 4.7 ps, hold 5.8 ps, shift hold 5.8 ps, slew misses 0
   b0: setup 4.7 ps, hold 5.8 ps, shift hold 5.8 ps, slew misses 0, changed 0.22% of instances
   setup against the A0 database at SS: 1.3 ps, then 4.7 ps
   setup against the A0 database at FF: 136.8 ps, then 138.5 ps

Inside the trial the same repair came out better than it had outside it (+4.8
against +1.3 ps after the first round); why was not found. A trial that put
each hold cell on the input nearest its end that only the shortest path takes
found no such input with room at ``force_data[110]`` and is not kept. The
lane's and ``nnp_desc``'s ECOs give no end a delay cell, so their databases do
not change.

``signoff run --only slack,electrical,frozen`` on the top's B0::

   PASS  frozen       5 of 5 items passed, 54 s
   PASS  electrical   13 of 13 items passed, 132 s
   FAIL  slack        35 of 37 items passed, 132 s
           fail min_period/func/SS: -0.001256 ns (at least 0), u_desc/clk

The top's own setup passes at B0 (+2.4 ps) and hold is +4.3 ps with B0's 10 ps.

What is still open
------------------

- ``nnp_desc``'s setup, -1.3 ps at SS on 13 ends (-1.2 ps at B0); the top's at
  A0, -1.3 ps on three ``force_ready`` ends.
- ``nnp_desc``'s B0 transition, 5 pins over 110 ps.
- Whole sign-off of ``nnp_desc`` and of the top on these layouts, and flat
  timing of the tile; not run.
