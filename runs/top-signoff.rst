First sign-off runs of the top
==============================

Once the top routed clean (run record "Top congestion and the west strip") we
ran sign-off on it. Every run here used ``nnp_desc``'s views from its clock
tree stage, so figures through ``nnp_desc`` are estimates, and its GDS from its
unfinished detailed route.

Slack and electrical
--------------------

``signoff run signoff/nnp_tile.toml --only slack,electrical`` on the layout of
88345ea read setup worse than the flow did::

   fail setup/func/SS: -0.007324 ns (at least 0), scan_in[4] to u_force_out.in_data[56]$_DFFE_PP_/SI;
        28 of 13142 endpoints miss, by 0.06596 ns in all

All 28 were input port paths into port registers, each with up to six hold
cells that the earlier hold repair had left. Once the wires were final their
hold slack at FF was 40 to 55 ps. The repair on routed wires now ends, where
setup is still within its margin, with up to two rounds that remove one hold
buffer on each such path if the hold slack through it can give up the buffer's
FF delay and stay above the hold margin. The lane, whose setup clears the
margin, is not touched. On the top this removed 65 buffers, and the same check
then passed (slack 36 of 36, electrical 13 of 13).

First full run
--------------

The first ``signoff run signoff/nnp_tile.toml`` (layout of ff5d1d6) passed
lock, placement, size, design, grid, macros, bench, parasitics, routing,
electrical, slack, power, corners, gatesim, coverage, exceptions, clocks,
constrained, sdc and mutants, and failed these:

.. list-table::
   :header-rows: 1

   * - check
     - report line
     - cause and fix
   * - structure
     - ``4 unread inputs not listed under [[allow]]: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]``
     - Every register is a 32-bit word, so the byte offset is not read. Listed
       with that reason.
   * - crossings
     - ``2 crossings with no [[crossing]] entry: axi_rst_n (asynchronous) to u_reset.u_axi_sync.meta (clk), rst_n ...``
     - Listed as scheme ``reset``.
   * - equiv, rtl
     - ``24 of 6065 macro inputs differ from the synthesised netlist: u_lane2/scan_in[0] ...``
     - The layout threads each chain through the top's flops between the
       partitions, so their scan inputs come from top flops. They are held in
       the functional-mode comparison, where each partition holds its scan
       enable low. Moving every top flop to the chains' last hop instead left
       11,380 router markers and was undone.
   * - lvs
     - ``u_lane1 (nnp_lane) is not at its place in the GDS``
     - The GDS merge placed mirrored partitions by their origin. It now moves
       each partition to the place its DEF orientation gives.
   * - ir
     - ``drop/VDD: 5.676 % (at most 1.8), 39.7 mV at clkbuf_leaf_87_clk (201.906, 378.27)``
     - The grid was fed only at the M8 ends on the die edge. The top is now fed
       at bump sites on its M9 straps (integration notes, Power). With 1.6 um
       straps VSS then read 1.90%, and with 2.0 um straps 1.42% VDD and 1.61%
       VSS.

The run was stopped in DRC, since the layout had changed under it.

Second full run
---------------

The second ``signoff run signoff/nnp_tile.toml -j 4`` ran on the layout of
aa0314a, which holds ``nnp_desc`` after its floorplan change (run record
"Routing congestion of nnp_desc"), the 2.0 um M8 and M9 straps and the fixes above. 25
checks passed, and lvs failed on one of its seven items::

   PASS  equiv        6 of 6 items passed, 78 s
   PASS  rtl          6 of 6 items passed, 884 s
   PASS  electrical   13 of 13 items passed, 1163 s
   PASS  slack        36 of 36 items passed, 1165 s
   PASS  ir           2 of 2 items passed, 1583 s
   FAIL  lvs          6 of 7 items passed, 1942 s
           fail shorts: 37 shorts: _07687_ to _07732_ to _08748_, _07707_ to _07752_, ...

The shorts join crossing nets that end on ``nnp_desc``'s pins, the first
``u_desc/desc0_data[789]`` to ``u_lane0/desc_data[789]``. The trace reaches
into ``nnp_desc``'s GDS, which comes from its unfinished detailed route, whose
markers lie mostly beside the openings of its SRAM columns where lane 0's pins
enter. We did not locate each short. DRC had done 50 of its 492 windows after
15 minutes and was stopped, so that the lane could be built again at a fixed
thread count, which gave the same views and the same top. Mutants, goals and
levels were not reached. A separate run of levels failed on ``nnp_desc``, which
has no passing run of its own, and on the lane, whose GDS had been streamed
again since its sign-off run. After the lane signed off again on its rebuild,
levels passes for the lane and still fails for ``nnp_desc``::

   FAIL  levels       1 of 2 items passed, 6 s
           fail nnp_desc: no run of its own has judged this GDS

B0
--

The first ECO on the top's A0 layout, with the B0 lane's views, changed 2 of
27,322 instances and saw no transition miss, but sign-off's electrical check
then read 27 pins over 110 ps at SS (worst ``load_slew16407/A`` at 128.7 ps),
all on the wires that cross the west channel. Sign-off reads those long wires
up to a third slower than the ECO's own extraction (110.7 ps for 83.1 ps). The
ECO now aims at a transition of its own where a level needs it
(``b0_repair_transition``, the 110 ps limit for the lane):

.. list-table::
   :header-rows: 1

   * - aim
     - instances changed
     - setup (flow)
     - hold at B0 (flow)
     - sign-off transition at SS
   * - 110 ps
     - 2 (0.01%)
     - +1.3 ps
     - +6.9 ps
     - 27 pins over, worst 128.7 ps
   * - 88 ps
     - 306 (1.12%)
     - +1.5 ps
     - +5.5 ps
     - 2 pins over, worst 110.7 ps
   * - 80 ps
     - 916 (3.35%), refused by the ECO's 3% limit
     - -14.6 ps
     - +5.1 ps
     - not run
   * - 85 ps (kept)
     - 502 (1.84%)
     - +1.4 ps
     - +5.1 ps
     - 3 pins over, worst 111.8 ps

With the aim at 85 ps sign-off's frozen (5 of 5) and slack (36 of 36) checks
pass on the B0 database, and electrical fails on three pins by at most 1.8 ps.
These nets are the atom and force wires between the repeater column and the
junction, about 90 um long.

Long nets on the upper layers
-----------------------------

Timing the B0 database in the layout tool on sign-off's own SS parasitics gives
sign-off's figure (111.3 ps at ``load_slew14111/A``, against 83.0 ps on the
flow's), with the same total capacitance (22.4 against 22.0 fF) and resistance
(1,712 against 1,708 ohms). Sign-off's extraction keeps the 81 um run on M4 as
one 1,445 ohm resistor with the run's coupling at its far end, where the flow's
spreads it along the wire. The flow's reading therefore cannot pick these nets.
``scripts/b0_long_nets.tcl`` lists the load pins that sign-off's parasitics of
the A0 layout read above 100 ps at the end of a net longer than 40 um: 70 pins
on 69 nets, in ``eco/nnp_tile.b0_long_nets.txt``.

A first try gave each listed pin a buffer halfway along its net. The channels
have no rows between the repeater column and the junctions, so most buffers
were legalized next to a driver or a load, and sign-off then read 6 pins over
110 ps (worst 127.7 ps at ``load_slew27387/A``) with setup at +0.5 ps. The ECO
instead routes the listed nets again in its first round on M6 and M7
(``set_net_routing``), where M6 has about 60% of M4's resistance:

.. list-table::
   :header-rows: 1

   * - ECO
     - instances changed
     - sign-off setup
     - sign-off hold
     - sign-off transition at SS
   * - 85 ps aim
     - 502 (1.84%)
     - +3.8 ps
     - +2.3 ps
     - 3 pins over, worst 111.8 ps
   * - and a buffer on each long net
     - 664 (2.43%)
     - +0.5 ps
     - +2.1 ps
     - 6 pins over, worst 127.7 ps
   * - and the long nets on M6 and M7 (kept)
     - 533 (1.95%)
     - +4.0 ps
     - +1.9 ps
     - none over, worst 103.1 ps at ``load_slew17169/A``

``signoff run signoff/nnp_tile_b0.toml --only frozen,slack,electrical`` passes
frozen (5 of 5) and slack (36 of 36) and every slew and capacitance item of
electrical on the kept database. The pending row for the B0 transition is
removed. The lane's B0 database comes out identical with the changed ECO
script, since the lane has no list.

B0 sign-off run
---------------

``signoff run signoff/nnp_tile_b0.toml`` with every check but mutants and drc
(the mutants are those of the A0 RTL, which CI runs on every landing) passed 26
checks on the kept database, among them bench, coverage (99.3% of lines, 98.9%
of branches), equiv, rtl, crossings, frozen, slack, electrical and ir (1.65%).
Lvs first failed because the configuration still named ``nnp_desc``'s A0 GDS
while the top's B0 GDS holds its B0 GDS. With that mended, lvs alone fails on
34 shorts between crossing nets at ``nnp_desc``'s pins, as at A0, and levels
fails because neither partition's GDS has a passing run of its own at B0.

Targets
-------

``make targets-check LEVEL=nnp_tile STEPPING=B0`` ran for the first time on the
top::

   nnp_tile  slvt          6106 of 27509 cells, 22.2% (at most 28%)  pass
   nnp_tile  hold_buffers  423.51 of 3563.92 um2 of cells, 11.88% at B0 (at most 7% from B0)  FAIL
   nnp_tile  channels      u_desc to u_lane3 12.018 um (at most 12 um)  FAIL
   nnp_tile  channels      u_desc to u_lane2 12.018 um (at most 12 um)  FAIL
   nnp_tile  b0_step       0 hold endpoints and 24 nets, 24 of 27514 instances, 0.09% (at most 3% or 825)  pass

Of the 5,633 hold cells, 2,714 stand in the north strip on the multicast
inputs and 2,205 in the west strip on the other port inputs. The inputs arrive
at the mean clock arrival with no minimum delay, and the port registers are
clocked late on a tree that is balanced to the partitions.

The east channels come out 12.018 um because ``place_macro`` keeps a mirrored
block's origin on its grid, which moved the MY and R180 lanes 18 nm east of the
place that the floorplan gave. The floorplan check, which allowed 0.1 um either
way, passed them. It now fails a channel over 12 um, and fails on this layout.
A floorplan that placed such a lane again one 48 nm step nearer gave 11.970 um,
and the top, built again from its floorplan in four minutes, then missed
sign-off's setup by 0.1 ps and hold by 4.1 ps on ``force_ready`` into the force
output register (38 endpoints). Those endpoints had setup slack to spare
(28 to 81 ps), but they share ``force_ready``'s tree with setup-critical ones, so
hold repair left them. A delay cell or a buffer in front of each endpoint's
pin alone, in three tries within the routed repair, left hold at -3.4 to -4.7
ps in the flow. That layout was not kept, and both misses stand in
``signoff/pending``.

Whole run on the layout of f01637f
----------------------------------

With the hold trim and the extraction of "Top hold cells, routed extraction and
the east channels", ``signoff run signoff/nnp_tile.toml -j 12`` ran to its end
for the first time, in 37 minutes. 24 checks passed (slack, electrical,
clocks, sdc, constrained, exceptions, mutants and coverage among them). These
did not:

.. list-table::
   :header-rows: 1

   * - check
     - report line
     - cause
   * - structure
     - ``1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[7]``
     - A buffer left an inner net named ``scan_out[7]`` beside the port's own
       net. Each stage now renames such a net before it is saved (f5f6e33).
   * - ir
     - ``drop/VDD: 9.8737 % (at most 1.8), 69.1 mV at u_lane1``, ``drop/VSS: 8.8226 %``
     - See below.
   * - drc
     - ``rule/M4.S.2: 100``, ``rule/M5.S.2: 14``, ``rule/V4.S.1-2-3: 5``, ``rule/V5.S.1-2-3: 4``
     - 96 of the M4 markers lie inside the lanes' cells, in columns at lane
       x 58.7 um, 2.3 um apart (top x 78.7 and 567 um). The lane's own run
       judged 65 of its 324 windows and saw none of them. The other 27 lie in
       ``nnp_desc``'s cell where its route left markers.
   * - lvs (open)
     - ``37 shorts: _07687_ to _07732_ to _08748_ ...``
     - ``nnp_desc``'s GDS, as before.
   * - record
     - ``runs/signoff.csv has no row for nnp_tile``
     - The run was made without ``--record``.

IR drop with the partitions' power
----------------------------------

The earlier top runs read 1.40 to 1.65% of drop. Their IR analysis drew 24 mW,
the top's own cells alone, because sign-off takes a hardened block's power from
that block's own report and none was in the build then. With the lane's and
``nnp_desc``'s reports in place the top draws 785 mW (135 mW in each lane, 221
mW in ``nnp_desc``), all of it through the top's M8 and M9 mesh and its M7
straps into the partitions' M6 straps, and the drop is 9.87% on VDD and 8.82%
on VSS. Of the lane's 135 mW, 107 mW are its SRAMs: the Liberty power plus the
4 mW that the limits add to each.

A mesh three times as dense on M8 and M9 (straps every 7.2 um, with the bump
columns where they were) read 6.79% and 6.44%, so most of the drop lies below
M8. That layout also missed hold in the flow (-4.0 ps on ``force_ready``'s
window), and it was not kept. The top's IR stays open.

Recorded runs
-------------

With the net renamed (f5f6e33), ``signoff run signoff/nnp_tile.toml -j 12
--record`` on the same layout gave SIGNOFF OPEN in 35 minutes: 25 checks pass,
structure among them, and ir, drc, lvs and levels stay open under their pending
rows. ``signoff run signoff/nnp_tile_b0.toml -j 12 --record`` on its ECO gave
SIGNOFF FAIL: 27 checks pass, frozen, slack (+10.9 ps, hold +6.5 ps) and
electrical among them; drc fails with the A0 run's 96 lane markers and more in
``nnp_desc``'s B0 cell (listed as ``nnp_tile_b0:drc``), and lvs and levels stay
open. Its ir check passes at 1.56% only because no B0 report of either
partition is in the build, so sign-off counts their power as 0 W, as its note
says.

``make targets-check LEVEL=nnp_tile`` passes at A0 and with ``STEPPING=B0``::

   nnp_tile  slvt          5950 of 24694 cells, 24.1% (at most 28%)  pass
   nnp_tile  hold_buffers  230.66 of 3388.38 um2 of cells, 6.81% at B0 (at most 7% from B0)  pass
   nnp_tile  channels      u_desc to u_lane2 11.970 um (at most 12 um)  pass
   nnp_tile  b0_step       0 hold endpoints and 12 nets, 12 of 24699 instances, 0.05% (at most 3% or 741)  pass

Flat timing on these outputs (``make flat-timing LEVEL=nnp_tile``) still reads
-181.7 ps between registers, now with 5 top endpoints at ``nnp_desc``'s force
outputs (worst -23.6 ps at ``u_force_out.in_data[65]``): the flat netlist times
``nnp_desc``'s routed output paths, which its estimated views read faster.

Lanes with M4 and M6 crossing pins
----------------------------------

The top was built again on the lanes of 4db5fbc and on ``nnp_desc``'s views
of its clock tree stage (84ee5e1). place_macro put every crossing pin on the
top's tracks, and the route has no marker. ``signoff run --only
slack,electrical`` reads::

   PASS  electrical   13 of 13 items passed, 139 s
   OPEN  slack        34 of 36 items passed, 139 s
           fail setup/func/SS: -0.011828 ns (at least 0), force_ready to u_force_out.skid_valid$_DFFE_PP_/D; 18 of 13142 endpoints miss, by 0.05302 ns in all
           fail min_period/func/SS: -0.048464 ns (at least 0), u_desc/clk; 1 of 1 endpoints miss

Hold is +5.6 ps. The setup miss runs from the ``force_ready`` input (340 ps
budget) through eight levels of the skid buffer's enable logic and a fan-out
of 128 registers, which the tree clocks 83 ps before the mean arrival that the
port budget counts from. On the layout of 4c11d08 the same end had +7.7 ps.
The enable logic is RTL, and the skew cannot move, because the same end is
short of hold at B0, so it stays open. The min period belongs to
``nnp_desc``'s view (its own -117.1 ps after the tree). The B0 ECO in the flow
changes 0.14% of instances and reads setup -12.4 ps and hold +2.5 ps.

On nnp_desc's routed views
--------------------------

The skid registers of the force output now take every incoming beat, so
``force_ready`` reaches only the output registers and the valid flags
(1f7386d). ``nnp_desc`` then routed clean (run record "nnp_desc routes
clean"), and the top was built again on its views from the repaired, routed
database (c9d6f6f). The top routes with no marker and reads setup -70.8 ps
and hold +2.9 ps in its flow. A whole run with ``--record`` on that build read::

   OPEN  slack        32 of 36 items passed, 267 s
           fail setup/func/SS: -0.070677 ns (at least 0), u_lane2/grad_data[169] to u_desc/grad2_data[169]; 78 of 13142 endpoints miss, by 1.629 ns in all
           fail min_period/func/SS: -0.23842 ns (at least 0), u_desc/clk; 1 of 1 endpoints miss, by 0.2384 ns in all
           fail min_period/func/TT: -0.037454 ns (at least 0), u_desc/clk; 1 of 1 endpoints miss, by 0.03745 ns in all
           fail min_period/func/FF: -0.016522 ns (at least 0), u_desc/clk; 1 of 1 endpoints miss, by 0.01652 ns in all
   OPEN  ir           1 of 2 items passed, 1713 s
           fail drop/VSS: 2.1787 % (at most 1.8), 15.3 mV at _14187_ (413.451, 0)
   OPEN  lvs          6 of 7 items passed, 2036 s
           fail wells: 1050 n-wells reach no tap (fill every row): 194.523,205.686 um, 372.75,363.906 um, 372.75,370.386 um, 372.75,394.686 um, 372.75,397.386 um and 1045 more

Of its other checks, 23 passed, among them electrical, routing, gatesim and
mutants (one survivor in ``nnp_desc``'s pair stage, ``retry_stall``'s
``term_due && ang_full`` term, which needs a better test). The drc had drawn
335 of its 496 windows after about 65 minutes when the run was stopped at the
end of the session, so the run wrote no record and the top's drc stays open.

The setup miss is ``nnp_desc``'s own: its port registers for the east lanes'
gradients stand far inside it, and its view carries that path. The min period
is ``nnp_desc``'s setup miss. The VSS drop peaks at a cell on the south edge,
and the wells without a tap lie mostly inside ``nnp_desc``'s area; neither was
traced further.

On nnp_desc's register stages
-----------------------------

The top was built again on ``nnp_desc``'s views of d28a4dc, whose outline is
14.9 um wider (run record "Register stages at the derivative SRAMs"), and with
the AXI port's mend of 9d575eb. The tile is 596.5 by 412.0 um (245,786 um2,
1.448:1). The route has no marker, and the flow reads setup +6.6 ps, hold
+12.2 ps and shift hold +12.2 ps after the repair on routed wires. A whole run
(``-j 4``) read::

   FAIL  electrical   11 of 13 items passed, 248 s
           fail slew/func/SS: 2 pins over; worst u_atom_in.slot[0][240]$_DFFE_PP_/SI 0.158 ns (at most 0.15), hold35945/Y 0.1575 ns (at most 0.15)
   OPEN  slack        35 of 36 items passed, 248 s
           fail min_period/func/SS: -0.007937 ns (at least 0), u_desc/clk; 1 of 1 endpoints miss, by 0.007937 ns in all
   OPEN  ir           1 of 2 items passed, 1431 s
           fail drop/VSS: 1.9839 % (at most 1.8), 13.9 mV at u_lane1 (100.59, 306.112)
   OPEN  lvs          6 of 7 items passed, 1728 s
           fail wells: 1168 n-wells reach no tap (fill every row): 387.654,377.406 um, 387.654,361.206 um, ...

The other 22 checks that had finished passed, among them setup and hold at
every corner, rtl, bench, gatesim and routing. Its drc drew about three
windows a minute with other runs beside it, and after 142 windows the
machine's out-of-memory killer ended the run (13.6 GB, with the top's B0 run of
18.2 GB beside it), so it left no drc result and is not recorded.

The min period belongs to ``nnp_desc``'s view (-10.5 ps of its own). The two
slew pins are one net from a hold buffer to a scan input, which the repair on
routed wires left 8 ps over.

The wells were traced to ``nnp_desc``'s layout. At (387.654, 377.406) um, which
is (194.454, 365.310) um inside ``nnp_desc``, every row holds cells from its
left side to about 191 um, nothing from there to 194.24 um, and a buffer or two
from 194.24 um to the north-east SRAM column's halo at 194.70 um. The empty
piece is the strip kept free for wires in front of the SRAM's pin edge, which
detailed placement leaves empty and which gets no fill either. The floorplan
script meant a tap cell to stand between the strip and the halo, but the taps
stand in columns (60.3 and 175.3 um in these rows), so each short piece has an
n-well of its own and no tap. The first well of the run on c9d6f6f, at the west
edge beside the atom and force band, has the same cause, with the band's strip
beside the core edge. Fill in the strips, or a tap in each piece, is the next
change.

The top's B0 ECO on these views (with ``nnp_desc``'s B0 views, 746be2e)
changed 42 of 30,452 instances (0.14%) and reads setup +6.6 ps, hold +7.1 ps
and shift hold +7.1 ps with B0's 10 ps in the flow. Its sign-off with ``--only``
every check but drc and the RTL-level ones passes frozen, electrical, rtl and
equiv, and leaves slack open on the min period alone (-7.5 ps at SS, from
``nnp_desc``'s B0 setup of -8.3 ps).

On b7dd87c's partitions
-----------------------

The top was built again on ``nnp_desc``'s and the lane's layouts of b7dd87c,
with the grid above (the trial grid of "Top grid from the voltage map" was not
kept), and with the hold-end fix of dad4df8: the shift-hold round had taken the
output port ``mcast_out_data[368]`` as an end for a delay cell and stopped.

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0
   * - setup (sign-off, SS)
     - +6.4 ps
     - +6.6 ps
   * - hold (sign-off, FF)
     - +10.4 ps
     - +5.4 ps
   * - min period at ``nnp_desc``'s clock pin (SS)
     - -49.6 ps
     - -109.2 ps
   * - electrical
     - passes
     - passes
   * - frozen
     -
     - passes, 0.10% of instances changed

The runs were ``--only slack,electrical`` (A0) and ``--only
slack,electrical,frozen`` (B0). The top's lvs passes all its items on these
partitions (run on the top of the trial grid), so the strips' fill has closed
the wells. The top's IR, drc and the whole runs were not run on these builds.
