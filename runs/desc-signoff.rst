First sign-off of nnp_desc
==========================

``signoff run signoff/nnp_desc.toml -j 3`` ran once on ``nnp_desc``'s routed
database of 4f227c9: 233,603 cells, 318 router markers left after the detailed
route and ``finish_route``, extracted with its faults and not repaired. The
machine was expected to run out of memory at this size. It did not: the command's own
process held about 15 GB, the machine kept at least 9 GB free with other runs
beside it, and the run took 3 h 50 min, most of it in drc, lvs, the constraint audits
and the routing check.

Results
-------

::

   PASS  placement    4 of 4 items passed, 138 s
   PASS  design       14 of 14 items passed, 151 s
   PASS  structure    6 of 6 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 372 s
   PASS  bench        12 of 12 items passed, 666 s
   PASS  crossings    2 of 2 items passed, 678 s
   PASS  grid         7 of 7 items passed, 751 s
   PASS  coverage     3 of 3 items passed, 877 s
   FAIL  rtl          7 of 8 items passed, 2856 s
           fail pending/*: nothing fails under the pending row nnp_desc:rtl: remove the row
   PASS  macros       11 of 11 items passed, 3010 s
   PASS  power        3 of 3 items passed, 3500 s
   FAIL  electrical   7 of 13 items passed, 3618 s
           fail slew/func/SS: 192 pins over; worst desc2_data[1020] 0.6782 ns (at most 0.15)
   FAIL  parasitics   0 of 3 items passed, 3623 s
           fail SS: 3 of 320762 loaded nets have no or partial parasitics (unrouted or open?)
   OPEN  slack        30 of 36 items passed, 3634 s
           fail setup/func/SS: -0.18512 ns (at least 0), grad0_data[59] to grad_data_q[59]$_DFF_P_/D; 3080 of 77156 endpoints miss
           fail output_setup/func/SS: -0.17386 ns (at least 0), desc_data_q[0][921]$_DFF_P_/QN to desc0_data[921]
   PASS  corners      11 of 11 items passed, 3634 s
   PASS  gatesim      18 of 18 items passed, 3742 s
   FAIL  ir           0 of 2 items passed, 3933 s
           fail drop/VDD: 0.714 % (at most 0.7), 5 mV at u_atom_writer.u_store.u_ram (9.44, 198.048)
   FAIL  drc          3 of 8 items passed, 6924 s
           fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (217.91, 154.72) in nnp_desc
   PASS  mutants      2 of 2 items passed, 7011 s
   ERROR sdc          0 of 1 items passed, 11001 s
           error run: openroad had not finished after 60 minutes
   FAIL  lvs          5 of 7 items passed, 11137 s
           fail shorts: 76 shorts: desc0_data[789] to desc0_data[834] to grad0_data[125], ...
           fail opens: 3 of 320901 nets open
   OPEN  routing      2 of 29 items passed, 13841 s
           fail opens: 3 of 320899 signal nets open
           fail rules/Cut_Short/V5: 3 in .../routing/violations.txt: _036986_ and net161006 at 198.492 156.112 um, ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for nnp_desc: run once with --record, and commit it
   SIGNOFF FAIL nnp_desc (not signed off): 14 passed; failed: rtl, ir, drc, lvs, parasitics, clocks,
     electrical, sdc, constrained, exceptions, record; open: size, routing, slack

Size stays open at 230,460 cells against 225,000. Hold passes at every corner,
and setup misses by 185.1 ps at SS, 138.0 at TT and 124.3 at FF, all on
paths that no repair on routed wires has seen.

Causes
------

* Routing. The markers, the 76 shorts and the 3 opens lie where the nets of
  lane 0's and lane 2's pins behind the lower SRAM stacks climb the die edge and
  turn into the logic at the stacks' top edges (x 0 to 20 and 221 to 232 um, y
  142 to 146 um), and east of the middle. The global route of that place asks
  for 24 tracks a gcell where 35 nets pass (``capacity:24 usage:35`` at (18.8,
  145.9) um). DRC counts 10 spacing faults there, all the deck finds.
* Electrical and output setup. The 192 slew misses are mostly the descriptor
  output nets of those pins, whose wires the unfinished route leaves up to
  678 ps slow.
* Setup. The worst path is ``grad0_data[59]`` into its pin register, which
  stands on the far side of the lower SRAM stack from its pin, with a
  repair chain of buffers across the stack.
* IR. The 128x64 neighbor-record SRAM at the top of the west opening reads
  0.014 points over the 0.7% partition share. A strap beside it is the next
  fix, with the next layout of the level.
* Record. The run was not made with ``--record``, whose figures of a failing
  run would only stand for this unrepaired route; it took nearly four hours.
* The audits of the constraints (sdc, exceptions, constrained and clocks) did
  not finish within sign-off's 60 minutes at this size, which leaves them
  undecided. They pass at the top, which reads the same SDC style.

Global routes of three region settings were compared on the routed stage's
placement, judged by the overflow in those two spots: the present one, one
that cuts M5 along the whole stack height so that the nets cross the SRAM on
M6, and one that bars M5 there. The second gave 4 to 14% more overflow in the
spots, and the third 27,065 tracks over 115% in the die against 9,617 (922
gcell edges short against 20), so the route regions stay as they are. A second router call from the routed wires left 677 markers where
``finish_route`` left 318. The lane pins behind the SRAM stacks are the cause,
and only a floorplan that moves them, or a smaller ``nnp_desc``, removes it.

B0
--

The B0 ECO on this database (one round, since the route has markers) changed
3,901 of 300,995 instances (1.30%). Its own reading was setup -369.5 ps, hold
+4.2 ps with B0's uncertainty, 873 slew misses over 110 ps and 3,482 router
markers. The worst path is again ``grad0_data[59]``, now behind seven buffers
that repair_design strung along the net across the SRAM stack, so the ECO
loses setup where the specification allows none.

``signoff run signoff/nnp_desc_b0.toml --only frozen,slack,electrical`` on the
B0 database::

   FAIL  frozen       4 of 5 items passed, 367 s
           fail clock_tree: 6 changes: clkbuf_leaf_401_clk (... at 195.048 150.12 R0, is ... at 194.832 150.12 R0), ...
   FAIL  electrical   7 of 13 items passed, 1561 s
           fail slew/func/SS: 626 pins over; worst load_slew200923/A 0.5684 ns (at most 0.11)
   OPEN  slack        30 of 36 items passed, 1565 s
           fail setup/func/SS: -0.3447 ns (at least 0), grad0_data[59] to grad_data_q[59]$_DFF_P_/D; 3220 of 77156 endpoints miss
   figures: period_ns=0.678 setup_slack_ns=-0.3447 hold_slack_ns=0.002225

Hold meets B0's uncertainty. The six leaf clock buffers moved although the ECO
holds clock cells dont_touch and locks every unchanged cell around
legalization; the lane's and the top's ECOs move none, and the cause was not
traced. The rest of the B0 sign-off of ``nnp_desc`` was not run.

Constraint audits with patience
-------------------------------

With ``patience = 4`` in ``signoff/nnp_desc.toml`` the four constraint audits
were run alone, at two parallel checks, on the routed database of the corner
floorplan (the build of 1a48882, 140,780 router markers), while other layout
runs shared the machine:
``signoff run signoff/nnp_desc.toml --only sdc,exceptions,constrained,clocks -j 2``.
The audits do not depend on the route, except the port skew. All four
finished, the last after 13,559 s (3 h 46 min)::

   FAIL  exceptions   3 of 4 items passed, 13554 s
           fail pending/*: nothing fails under the pending row nnp_desc:exceptions: remove the row
   OPEN  clocks       9 of 10 items passed, 13557 s
           fail port_skew/func/SS/clk: 0.035619 ns (at most 0.0339), grad_data_q[127]$_DFF_P_/CLK at 0.5335, mean 0.4979; 4 of 6042 port registers over
   FAIL  constrained  19 of 20 items passed, 13557 s
   FAIL  sdc          22 of 23 items passed, 13559 s

The three failures are the pending rows that this run closed: sdc,
exceptions and constrained pass on ``nnp_desc`` at its full size, and their
rows are removed. The clocks audit misses only the port skew, 35.6 ps against
33.9 ps at four of 6,042 port registers, on a layout that is not kept; it stays
pending with that figure. The audits alone took 3 h 46 min, almost as long as
the whole first run, whose audits stopped at the 60-minute time-out. A whole
run with patience was not started: there is no routed layout of ``nnp_desc``
worth judging, and at this pace it would not finish within the five hours
that the plan allows, which would call for splitting ``nnp_desc``. Memory was
not measured.
