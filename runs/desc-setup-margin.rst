nnp_desc's setup: synthesis margin, clock tree and kept repair rounds
======================================================================

The layout of b7dd87c missed setup by 49.4 ps at SS at sign-off, on 2,094
ends in the arithmetic of the pair, triplet and scatter stages, and by about
40 ps at TT and FF on one derivative SRAM's read register. The layout of
d28a4dc, whose netlist differed only in register names, had read -10.5 ps.
Its B0 ECO then lost 59.5 ps more. This record covers the search for the
cause, the four builds that followed, and the mended ECO.

Where the time goes
-------------------

``report_failing_paths`` on the routed database of b7dd87c split each failing
register's worst path into logic, wire and skew. On every arithmetic path the
logic took 450 to 540 ps of the 678, wire and buffers 40 to 100 ps, and skew
-35 to -47 ps, between registers a few micrometres apart::

   slack   skew  launch  logic  buffer  wire  register
   -49.6  -35.7   76.9  511.0    34.4  25.8  u_deriv.u_triplet.u_math.row_term_j
   -49.2  -37.4   67.3  447.3    76.5  52.7  u_deriv.u_triplet.u_math.power_6[1][2][3]
   -47.0  -44.1   62.9  525.0    24.7  25.0  u_pair.slope_high_14
   -44.1  -31.7   88.9  510.1    34.1  21.7  u_scatter.u_tree.quad_q[3]
   -41.8    9.2  239.8    0.0     0.0 441.6  u_deriv.g_bank[11].u_bank.rdata_q

The skew is the clock tree's. It was 11 levels of BUFx4 to BUFx12 and 435 to
480 ps deep, and two neighbouring registers often part near its fifth level,
so 5% OCV on the 250 ps that they do not share costs about 25 ps before any
real skew. The synthesizer's own estimate of the netlist at 678 ps already
missed by 25 ps, with its latest path in the triplet stage, and placement on
ideal clocks read -26 ps. So the arithmetic had no margin for the tree, and
each draw of the placement and of the routed repair's reroutes moved the
result by tens of picoseconds.

Builds
------

Every figure is the flow's, setup at SS. The first three builds run on the
netlist of 5901647 (b7dd87c's), the last two on the netlist synthesized with
the margin.

.. list-table::
   :header-rows: 1

   * - build
     - placement
     - after the tree's repair
     - global route
     - detailed route
     - after the routed repair
   * - b7dd87c
     -
     - -65.6 ps
     - -90.4 ps
     - -69.1 ps
     - -49.6 ps
   * - repair pricing period at 20 times the usual share of area
     - -26.5 ps
     - -76.5 ps
     - -88.3 ps
     - -67.8 ps
     - -60.5 ps, SLVT 28.4%
   * - the same, SRAM read registers held to a 6 um band beside their SRAM
     - -15.7 ps
     - -24.8 ps
     - -60.7 ps (2,008 edges over)
     - -65.6 ps, 3,155 slew misses
     - -172.1 ps after two rounds, stopped
   * - synthesis 40 ps inside the clock, SLVT priced at 0.3
     - -10.9 ps
     - -59.2 ps
     - -95.5 ps
     -
     - -55.9 ps with rounds kept
   * - the same with BUFx16f and BUFx24 in the tree (kept)
     - -10.9 ps
     - -56.8 ps
     - -66.5 ps
     - -45.3 ps
     - -41.2 ps

The repair pricing bought period with threshold swaps and took the SLVT share
over the specified 28%, so it was taken out. The band for the SRAM read
registers crowded the SRAM pin edges, as the anchors of the last record had,
and the routed repair met thousands of slew misses on detoured wires; it was
taken out as well, and the read registers are free.

The synthesis margin (``SYNTH_SETUP_UNCERTAINTY_nnp_desc`` = 60 ps, with a
leakage price of 0.3 so that it costs 0.14% of area) took placement from -26.5
to -10.9 ps, but the tree took most of it back. With BUFx16f and BUFx24 the
tree is 9 levels and 386 to 431 ps deep; setup before the tree's repair was
-53.2 ps against -54.5 ps on the same placement and TNS -11.8 ns against
-17.6 ns, and the build reached global route at -66.5 ps against -95.5 ps.

Routed repair rounds
--------------------

Each round after the first routes the whole level again, and the same round
moved setup by 20 to 40 ps either way from build to build: the surplus hold
trim went from -60.4 to -40.8 ps in one build and from -41.3 to -81.4 ps in
another, and the last repair round from -40.8 to -51.8 ps. With
``keep_better_rounds`` the second round, the trims and the last round run as
the router's trials and are kept only where setup at SS ends no worse. In the
kept build the second round was kept (-49.2 to -41.3 ps), and the surplus hold
trim (-81.4 ps) and the last round (-41.6 ps) were taken back.

The kept build
--------------

``signoff run --only slack,electrical,rtl,equiv`` on the layout of 73eebd1::

   PASS  equiv        6 of 6 items passed, 132 s
   PASS  rtl          7 of 7 items passed, 1524 s
   PASS  electrical   13 of 13 items passed, 3270 s
   OPEN  slack        33 of 36 items passed, 3277 s
           fail setup/func/SS: -0.041286 ns, u_deriv.g_bank[9].u_bank.u_ram.u_ram/rd_out[91] to
                u_deriv.g_bank[9].u_bank.rdata_q[91]$_DFF_P_/D; 1690 of 92316 endpoints miss, by 24.87 ns in all
           fail setup/func/TT: -0.034033 ns, the same path; 4 of 92316 endpoints miss
           fail setup/func/FF: -0.030885 ns, the same path; 4 of 92316 endpoints miss

The rtl check leaves 4,108 of 143,810 compare points on 20,000 random cycles,
as on the last netlist. Behind the read register the worst ends at SS are the
pair stage's ``scaled_part_3`` (-36.2 ps) and the triplet stage's ``power_6``
(-34.1 ps) and ``factor_low_7`` (-33.5 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - b7dd87c
     - 73eebd1
   * - setup at SS (sign-off)
     - -49.4 ps, 2,094 ends, TNS -35.0 ns
     - -41.3 ps, 1,690 ends, TNS -24.9 ns
   * - setup at TT and FF
     - -41.6 and -40.4 ps
     - -34.0 and -30.9 ps
   * - hold (sign-off)
     - +12.5 ps
     - +12.3 ps
   * - cells at synthesis
     - 249,244
     - 251,079
   * - die
     - 229.608 x 387.840 um
     - 229.986 x 387.840 um
   * - SLVT share at A0
     - 19.0%
     - 17.6%

The worst path is now an SRAM's read data, which the band was meant to mend:
``g_bank[9].rdata_q[91]`` stands far from its SRAM, as ``g_bank[11]``'s did.

B0 ECO
------

The ECO's sizing step did not parse the kit's second family of buffers
(BUFx4f to BUFx16f), so each such driver over 110 ps counted as at its
largest size and went to ``repair_design``. On b7dd87c's layout that gave the
net from ``row_term_k[373]`` to ``k_new[507]`` three buffers in series in the
third round, and setup fell from -49.6 to -109.2 ps. A cell now steps within
its family and from BUFx16f to BUFx24, a scan flop steps to the next scan flop
size, a buffer that ``repair_design`` puts on a path slower than the level's
worst at the start comes out again, and a net that still misses behind a
driver at its largest size routes on M5 and M6. The ECO records setup at SS
and FF at its start and end and fails where it ends worse at either. Run on
the databases of the last ECO, the check reads::

   setup against the A0 database at SS: -49.6 ps, then -109.2 ps
   setup against the A0 database at FF: -40.4 ps, then -40.2 ps
   Error: the ECO lost setup against the A0 database at SS

On the lane the new ECO writes the same database as before (12_b0.def
372c5b3b), so the lane's recorded B0 sign-off stands.

``signoff run --only slack,electrical,frozen`` on the ECO of cf52b4c, which
changed 339 of 318,490 instances (0.11%)::

   PASS  frozen       5 of 5 items passed, 419 s
   OPEN  electrical   11 of 13 items passed, 3219 s
           fail slew/func/SS: 2 pins over; worst hold152099/Y 0.1101 ns (at most 0.11), rebuffer77987/Y 0.11 ns
   OPEN  slack        33 of 36 items passed, 3223 s
           fail setup/func/SS: -0.040284 ns, the same read path; 1700 of 92316 endpoints miss
           fail setup/func/TT: -0.033073 ns
           fail setup/func/FF: -0.029968 ns

Setup is 1.0, 0.9 and 0.9 ps better than at A0 at SS, TT and FF, and hold is
+7.3 ps with B0's 10 ps. In its own timing the ECO went from -41.2 to -40.2 ps
at SS and from -30.9 to -30.0 ps at FF, with no slew miss after its third
round. Two pins stay at the limit at sign-off, by 0.1 ps and less. An ECO that aimed 5 ps inside the
limit (105 ps, as the top's does) was tried on the same database and stopped:
its first two rounds read -76.6 and -76.5 ps, which its setup check would have
refused.

What is still open
------------------

- ``nnp_desc``'s setup, -41.3 ps at SS. The read registers need a place near
  their SRAM that does not crowd the pin edge, and the arithmetic needs either
  a clock tree whose neighbouring registers share more of it, or another
  pipeline stage.
- The top on these views misses hold by 7.3 ps at FF on 51 ends from
  ``force_ready`` to ``u_force_out.force_data``, where it had +10.4 ps on
  b7dd87c's views. Their registers are clocked 70 ps after the mean arrival
  that the port budget counts from, and the delay cells that hold repair adds
  there cost more setup than the paths have: in the routed repair one round of
  them took setup to -44.2 ps, so a delay cell that leaves its end short of
  the setup margin now comes out again, and a smaller cell in its place left
  hold at -8.9 ps and setup at -0.3 ps and was not kept. The top's B0 ECO then
  stops at its setup check (+4.3 to -55.5 ps at SS), so the top has no B0
  database on these partitions.
- The whole sign-off of ``nnp_desc``, and the top's with these partitions, were
  not run.
