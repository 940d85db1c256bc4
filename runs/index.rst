Runs
====

One row for each run that decided something. WNS and TNS are setup figures at
SS; hold, overflow and DRC come with routing and are not reached yet.

.. list-table::
   :header-rows: 1

   * - record
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - :doc:`synthesis-first`
     - 50ed71c
     - ``nnp_desc`` (direct angular arithmetic)
     - synthesis
     - -171 (estimate)
     -
     -
     -
     -
     - about 365,000 cells
   * - :doc:`synthesis-first`
     - aedde27
     - all
     - synthesis
     -
     -
     -
     -
     -
     - lane 6,565, ``nnp_desc`` 37,015, top 1,383 (after scan)
   * - :doc:`throughput`
     - aedde27
     - tile, RTL
     - testbench
     -
     -
     -
     -
     -
     - 199 cycles an atom
   * - :doc:`placement-first`
     - aedde27
     - ``nnp_lane``
     - detailed placement
     - +37.9
     - 0
     - not run
     - not run
     - not run
     - 7,096
   * - :doc:`placement-first`
     - aedde27
     - ``nnp_desc``
     - detailed placement
     - -38.2
     - -18,518
     - not run
     - not run
     - not run
     - 41,981
   * - :doc:`placement-first`
     - 0b5f930
     - ``nnp_desc``
     - detailed placement
     - +0.9
     - 0
     - not run
     - not run
     - not run
     - 43,894
   * - :doc:`placement-first`
     - aedde27
     - ``nnp_tile``
     - detailed placement
     - -75.0
     - -366
     - not run
     - not run
     - not run
     - 2,239 (own cells)
   * - :doc:`placement-first`
     - 8fc689e
     - ``nnp_tile``
     - detailed placement
     - -1.5
     - -2.9
     - not run
     - not run
     - not run
     - 2,359 (own cells)
   * - :doc:`placement-first`
     - c44608f
     - ``nnp_tile``
     - detailed placement
     - -15.3
     - -15.8
     - not run
     - not run
     - not run
     - 2,346 (own cells)
   * - :doc:`mutants`
     - c156a5d
     - tile, RTL
     - mutation check
     -
     -
     -
     -
     -
     - 29 of 30, 19 of 20 caught
   * - :doc:`pair-rate`
     - 018ef02
     - ``nnp_desc`` pair stage
     - synthesis, testbench
     - about +4 (estimate)
     -
     -
     -
     -
     - 65,966 to 49,786 cells
   * - :doc:`routing-first`
     - 5dadb44
     - ``nnp_lane``
     - routed repair on extracted wires
     - +20.8
     - 0
     - +13.6
     - 372 tracks, none short
     - 0
     - 7,606
   * - :doc:`routing-first`
     - 5dadb44
     - ``nnp_desc``
     - detailed route
     - -261.5 (global route)
     -
     - -0.6 (global route)
     - 101,088 tracks, 790 edges short
     - 6,178
     - 237,928 cells
   * - :doc:`routing-first`
     - 5dadb44
     - ``nnp_tile``
     - detailed route
     - -243.8 (global route)
     -
     - +2.7 (global route)
     - 8,673 tracks, 1,034 edges short
     - 14,533
     -
   * - :doc:`signoff-lane`
     - 5dadb44
     - ``nnp_lane``
     - full sign-off
     - +26.9
     - 0
     - +13.3
     -
     - 0
     - 7,606
   * - :doc:`lane-mutants-2`
     - 08d2011
     - ``nnp_lane``, RTL
     - mutation check
     -
     -
     -
     -
     -
     - 27 of 30, 20 of 20 caught
   * - :doc:`gatesim-reset-guard`
     - e366155
     - ``nnp_lane``, netlists in the tile
     - gate-level simulation
     -
     -
     -
     -
     -
     - 72 of 72 runs pass (before: seed 2 failed on both netlists)
   * - :doc:`signoff-lane-pass`
     - 29c8530
     - ``nnp_lane``
     - full sign-off, SIGNOFF PASS
     - +35.1
     - 0
     - +14.8
     - 0
     - 0
     - 7,586
   * - :doc:`eco-b0-lane`
     - 288cb30
     - ``nnp_lane`` B0
     - ECO and full sign-off, SIGNOFF PASS
     - +35.0
     - 0
     - +9.8 (10 ps uncertainty)
     - 0
     - 0
     - 7,586
   * - :doc:`scatter-rate`
     - 584a7e7
     - force scatter, RTL
     - synthesis and testbench
     -
     -
     -
     -
     -
     - scatter 56,260 to 54,158 cells, ``nnp_desc`` 232,222
   * - :doc:`rate`
     - c480e8b
     - tile, RTL
     - testbench
     -
     -
     -
     -
     -
     - 215 to 200 cycles an atom
   * - :doc:`routing-second`
     - 09c7a1e
     - ``nnp_desc``
     - detailed route, stopped at the routed repair
     - -160.2 (estimated)
     - -213,087
     - +5.2
     - 96,273 tracks
     - 31,372
     - 233,603 cells
   * - :doc:`routing-second`
     - 09c7a1e
     - ``nnp_tile``
     - detailed route, stopped at the routed repair
     - -237.0 (estimated)
     - -82,411
     - -19.4
     - 14,156 tracks
     - 9,919
     - own cells about 20,000
   * - :doc:`top-congestion`
     - 88345ea
     - ``nnp_tile``
     - repair on routed wires
     - +1.9
     - 0
     - +11.8
     - 36 tracks
     - 0
     - 25,602 own cells (fill and taps aside)
   * - :doc:`desc-congestion`
     - a9927cd
     - ``nnp_desc``
     - detailed route, stopped at the routed repair
     - -111.5 (estimated)
     - -99,239
     - +6.7
     - 59,562 tracks
     - 462
     - 233,603 cells
   * - :doc:`top-signoff`
     - aa0314a
     - ``nnp_tile``
     - sign-off, A0
     - +1.3 (flow; sign-off passes)
     - 0
     - +11.9
     - 
     - 0
     - 25,602 own cells (fill and taps aside)
   * - :doc:`top-signoff`
     - cfc3e48
     - ``nnp_tile``
     - B0 ECO, frozen, slack and electrical
     - +4.0 (sign-off)
     - 0
     - +1.9 (sign-off, B0)
     - 
     - 0
     - 533 of 27,322 instances changed
   * - :doc:`flat-timing`
     - 4f227c9
     - tile, flat
     - flat timing on sign-off parasitics
     - -181.7 (in ``nnp_desc``)
     - -57,712
     - +1.6
     - 
     - 318 in ``nnp_desc``
     - 
   * - :doc:`desc-signoff`
     - 4f227c9
     - ``nnp_desc``
     - sign-off, A0
     - -185.1
     - -69,350
     - passes
     - 
     - 318 (10 at DRC)
     - 233,603 cells
   * - :doc:`desc-signoff`
     - b32b783
     - ``nnp_desc``
     - B0 ECO (flow)
     - -369.5
     - 
     - +4.2 (B0)
     - 
     - 3,482
     - 3,901 of 300,995 instances changed; sign-off -344.7
   * - :doc:`top-hold-trim`
     - f01637f
     - ``nnp_tile``
     - A0 routed repair, slack and electrical
     - -7.6 (sign-off, first layout), then +10.9 (sign-off)
     - 0
     - +11.4 (sign-off)
     - 
     - 3, then 0
     - hold cells 6.81% of cell area
   * - :doc:`top-hold-trim`
     - f01637f
     - ``nnp_tile``
     - B0 ECO, frozen, slack and electrical
     - +10.9 (sign-off)
     - 0
     - +6.5 (sign-off, B0)
     - 
     - 0
     - 0.26% of instances changed, hold cells 6.81%
   * - :doc:`desc-floorplan-revision`
     - 3b5f96d to d880ab5
     - ``nnp_desc``
     - global route, six arrangements
     - -30.3 to -633.2 (after the tree)
     - 
     - 
     - 19 to 47,553 gcell edges short
     - 
     - 83,020 to 83,690 um2 of die
   * - :doc:`desc-floorplan-revision`
     - 1a48882
     - ``nnp_desc``
     - detailed route (stopped)
     - -346.2 (faulty wires)
     - 
     - -12.1
     - 239 edges short after repair
     - 140,780
     - corner floorplan, pins on every M4 track
   * - :doc:`top-ir`
     - 5f33101 and after
     - ``nnp_tile``
     - power and ir, three grids
     - 
     - 
     - 
     - 
     - 0
     - VDD 4.77% to 1.65%, VSS 4.35% to 2.01%
   * - :doc:`desc-floorplan-revision`
     - 2134bd4
     - ``nnp_desc``
     - detailed route (stopped)
     - -552.9 (global route, before repair)
     - 
     - 
     - 52 edges short
     - 213,997
     - stacks, pins on every other M4 track
   * - :doc:`desc-floorplan-revision`
     - 84ee5e1
     - ``nnp_desc``
     - detailed route, extracted with faults
     - -312.8 (faulty wires)
     - 
     - -2.2
     - 6 edges short before repair
     - 53,154
     - corners, pins on M4 and M6, M3 and M5 cut at the band
   * - :doc:`desc-signoff`
     - 1a48882 (layout), d4ff146 (configuration)
     - ``nnp_desc``
     - sign-off, constraint audits alone with patience 4
     - 
     - 
     - 
     - 
     - 
     - sdc, exceptions, constrained pass; port skew 35.6 ps; 3 h 46 min
   * - :doc:`signoff-lane-pass`
     - 4db5fbc
     - ``nnp_lane``
     - sign-off, A0 and B0
     - +37.0 (sign-off)
     - 0
     - +9.7 (A0), +5.2 (B0)
     - 
     - 0
     - SIGNOFF PASS, 4 of 50,705 instances changed at B0
   * - :doc:`top-signoff`
     - 84ee5e1
     - ``nnp_tile``
     - routed repair, sign-off --only slack,electrical, B0 ECO in the flow
     - -11.8 (sign-off)
     - -53.0
     - +5.6 (A0), +2.5 (B0, flow)
     - 
     - 0
     - ``nnp_desc``'s view from its clock tree stage; 0.14% changed at B0
   * - :doc:`desc-route-clean`
     - 03c02a1
     - ``nnp_desc``
     - detailed route, first repair round stopped
     - -310.4 (routed, before repair)
     - -450,151
     - +6.2
     - none short after the global route's repair
     - 0 (detailed route)
     - descriptor word in the port registers, no M3 and M5 cut
   * - :doc:`desc-route-clean`
     - 93f044c
     - ``nnp_desc``
     - routed repair, one round
     - -434.6 (flow)
     - -514,540
     - +9.9
     - 6 edges short after the global route's repair
     - 0
     - parameter writes registered; 190 slew and capacitance misses
   * - :doc:`signoff-lane-pass`
     - 728a8eb
     - ``nnp_lane``
     - sign-off, A0 and B0, on a rebuild
     - +37.0 (sign-off)
     - 0
     - +9.7 (A0), +5.2 (B0)
     - 
     - 0
     - SIGNOFF PASS at A0 and B0, the same figures as 4db5fbc
   * - :doc:`top-signoff`
     - c9d6f6f
     - ``nnp_tile``
     - routed repair, whole sign-off stopped in drc
     - -70.7 (sign-off)
     - -1,629
     - passes (A0)
     - 
     - 0
     - on ``nnp_desc``'s routed views; VSS 2.18%; 1,050 wells without a tap
   * - :doc:`shift-hold-b0`
     - f9846da
     - ``nnp_lane``
     - sign-off, A0 and B0
     - +37.0 (sign-off)
     - 0
     - +11.5 (A0), shift +12.0 (flow); +7.0 (B0 flow)
     - 
     - 0
     - SIGNOFF PASS at A0 and B0, shift hold at the functional margin
   * - :doc:`desc-sram-registers`
     - c9686cb
     - ``nnp_desc``
     - routed repair, one round
     - -51.7 (flow)
     - -42,244
     - +12.1
     - none short
     - 0
     - registers at every derivative SRAM; 249,899 cells; found to stall the pair stage
   * - :doc:`desc-sram-registers`
     - d28a4dc
     - ``nnp_desc``
     - routed repair, one round; sign-off --only slack,electrical,rtl,equiv
     - -10.5 (sign-off)
     - -168.5
     - +12.2
     - none short
     - 0
     - two-word radial queue; 17 slew pins; die 89,219 um2, 4.5% over its goal
   * - :doc:`axi-core-reset`
     - 9d575eb
     - tile, RTL
     - testbench
     - 
     - 
     - 
     - 
     - 
     - write_first run and output timing check fail on d296e4e, pass after
   * - :doc:`desc-register-names`
     - 5901647
     - ``nnp_desc``
     - sign-off --only rtl, synthesized and routed netlists
     - 
     - 
     - 
     - 
     - 
     - no ``[[retimed]]`` entry; rtl passes, 4,252 of 143,810 points on random cycles
   * - :doc:`desc-layout-b7dd87c`
     - b7dd87c
     - ``nnp_desc``
     - routed repair, two rounds; sign-off --only slack,electrical,rtl,equiv
     - -49.4 (sign-off)
     - -35,040
     - +12.5
     - none short
     - 0
     - gradient port registers anchored; no slew pin; die 89,051 um2, 4.3% over its goal
   * - :doc:`signoff-lane-pass`
     - b7dd87c
     - ``nnp_lane``
     - whole sign-off, A0 and B0, recorded
     - +37.0 (sign-off)
     - 0
     - +11.5 (A0)
     - 
     - 0
     - SIGNOFF PASS at A0 (28 checks) and B0 (29 checks), the same figures as fb5bcdd
   * - :doc:`top-ir`
     - b7dd87c
     - ``nnp_tile``, trial grid
     - sign-off --only slack,electrical,power,ir,lvs
     - -2.2 (sign-off)
     - -4.1
     - passes (A0)
     - 
     - 0
     - M7 joins beside the lanes' middle: VSS 1.97%, VDD 1.61%; not kept
   * - :doc:`top-signoff`
     - dad4df8
     - ``nnp_tile``
     - routed repair and B0 ECO; sign-off --only slack,electrical(,frozen)
     - +6.4 (sign-off)
     - 0
     - +10.4 (A0), +5.4 (B0)
     - 
     - 0
     - on b7dd87c's partitions; only ``nnp_desc``'s min period open; lvs passes, wells closed
   * - :doc:`desc-setup-margin`
     - e254333
     - ``nnp_desc``, repair pricing
     - routed repair
     - -60.5 (flow)
     -
     - 
     - 1,478 edges over
     - 0
     - SLVT 28.4%; pricing taken out
   * - :doc:`desc-setup-margin`
     - 4dd2d37
     - ``nnp_desc``, read registers in a band
     - routed repair, two rounds, stopped
     - -172.1 (flow)
     -
     - 
     - 2,008 edges over
     - 
     - 3,155 slew misses on routed wires; band taken out
   * - :doc:`desc-setup-margin`
     - 3c1b385
     - ``nnp_desc``, synthesis margin
     - routed repair, rounds kept
     - -55.9 (flow)
     -
     - 
     - 2,658 edges over
     - 0
     - placement -10.9 ps, -59.2 ps after the tree
   * - :doc:`desc-setup-margin`
     - 73eebd1
     - ``nnp_desc``
     - routed repair; sign-off --only slack,electrical,rtl,equiv
     - -41.3 (sign-off)
     - -24,870
     - +12.3
     - 2,620 edges over
     - 0
     - tree of 9 levels; die 89,198 um2; B0 ECO of cf52b4c -40.3 ps, 0.11%, 2 pins at 110 ps
   * - :doc:`desc-setup-margin`
     - 511b6f7
     - ``nnp_tile``
     - routed repair; sign-off --only slack,electrical; B0 ECO stopped
     - +7.4 (sign-off)
     - 0
     - -7.3 (A0)
     - 
     - 0
     - on the partitions of 73eebd1; hold open at force_ready; ECO setup +4.3 to -55.5 ps, stopped
   * - :doc:`desc-effort`
     - ad9614c
     - ``nnp_desc``, synthesis at the longest effort, long wires repeated
     - routed repair, two rounds, stopped
     - -41.8 (flow)
     -
     -
     -
     - 0
     - 244,950 cells at synthesis; -57.9 ps after the tree
   * - :doc:`desc-effort`
     - 42c912d
     - ``nnp_desc``, high layout effort up to global route
     - routed repair; sign-off --only slack,electrical,rtl,equiv
     - -1.2 (sign-off)
     - -4.6
     - +6.1
     - 2,542 at global route
     - 0
     - 1 slew miss (160.6 ps); B0 ECO from 871 nets over 110 ps: -35.7 and -190.9 ps, stopped
   * - :doc:`desc-effort`
     - 0cfc955
     - ``nnp_desc``, slew rounds at B0's limit
     - routed repair; sign-off --only slack,electrical,rtl,equiv
     - -1.3 (sign-off)
     - -7.7
     - +6.6
     - 2,542 at global route
     - 0
     - TT and FF pass, electrical passes; die 88,423 um2; SLVT 21.6%; B0 ECO 0.13%: -1.2 ps, hold +4.6 ps, 5 pins over 110 ps (worst 132.0)
   * - :doc:`desc-effort`
     - c14c10d
     - ``nnp_tile``, high layout effort, on 42c912d's partitions
     - routed repair; sign-off --only slack,electrical
     - +3.4 (sign-off)
     - 0
     - +11.0
     -
     - 0
     - at normal effort -6.2 ps and +9.3 ps; 131 router markers before the blocks' straps were kept inside
   * - :doc:`desc-effort`
     - 5f6c3c4
     - ``nnp_tile``, on 0cfc955's partitions
     - routed repair; sign-off --only slack,electrical; B0 ECO stopped
     - -1.3 (sign-off)
     - -2.4
     - +6.1
     - 140 at global route
     - 0
     - min period at nnp_desc's pin -1.3 ps; tile SLVT 15.4%; first B0 ECO kept SS, lost 1.7 ps at FF, stopped
   * - :doc:`desc-effort`
     - 1d6f8c2
     - ``nnp_tile``, B0 ECO on 0cfc955's partitions
     - B0 ECO; sign-off --only slack,electrical,frozen
     - +2.4 (sign-off)
     - 0
     - +4.3 (B0)
     -
     - 0
     - 0.22% of instances; only nnp_desc_b0's min period open; tile hold buffers 2.85%
