Design review
=============

The plan was reviewed before design work by reading it against the
requirements, working concrete cases through it. A second reading added cases
on weight updates and resets. Each finding below held for the plan as first
written, and the fix is now in the specification, except for A3, which is open.
A3 to A5 came from the same kind of review of the pair-stage change (A2). The last column names the test
or run that covers it. Test runs are the top-level testbench's plusargs
(``test=NAME``), unit benches are under ``tests/unit``, and runs are recorded in
``runs/``.

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 18

   * - id
     - failing case
     - fix
     - covered by
   * - R1
     - The triplet stage reads a derivative row again before its write-back has
       landed (triplets (17, 19) then (18, 19)), so earlier terms are lost.
     - Row ``j`` is summed in registers and added once per loop, the write-back
       and the two stages behind it are forwarded to the read when rows match,
       and a read meeting a write on one macro waits a cycle.
     - unit bench ``tests/unit/deriv`` (every triplet order for 2 to 20
       members, bit-exact against the model), ``test=workload``, and
       ``test=mixed`` with back-to-back atoms of four angular members, the one
       shape that reads a row two triplets after its last write
   * - R2
     - One descriptor port set per side must serve two lanes, so 1,026 nets run
       along a 12 um channel with 770 tracks before the multicast.
     - Four descriptor port sets on ``nnp_desc``, each opposite its lane.
     - floorplan check (pin sides), ``runs/`` placement records
   * - R3
     - A fixed 16-weight word does not scale with the column count (357 cycles
       at 12 columns instead of 267).
     - ``LANE_COLUMNS`` is 6, 8, 12 or 16 with ``C`` weights a word packed
       without gaps.
     - ``test=workload`` figure at the chosen count, model packing tests at
       every count
   * - R4
     - Multicast wires over ``nnp_desc`` cannot be repeated, and 360 um of M7
       has a transition of about 215 ps.
     - All 513 wires run in the two vertical channels with repeaters.
     - floorplan check (channels), top placement record
   * - R5
     - SRAMs between a lane's logic and its pin edge force 1,687 or more nets
       across the macros on M6 alone.
     - SRAMs on the far side, logic band on the pin edge, 2:1 pre-mux in each
       pin channel.
     - lane placement record (congestion), floorplan check
   * - R6
     - The outlines were not drawn from the specified utilization.
     - Utilization is cell area after scan over the core less macros and halos,
       and outlines come from the first synthesis.
     - floorplan check (utilization), synthesis run record
   * - R7
     - A core reset in mid-atom misframes both streams.
     - ``atom_first`` and ``force_first``, and the writer drops beats until a
       header after a reset.
     - ``test=core_reset``
   * - R8
     - The A0 hold margin equals the B0 uncertainty step, so B0 would touch
       every repaired path.
     - A0 repairs hold to about 12 ps at FF and slew below 110 ps, and counts
       the B0 step before freezing.
     - first full layout pass (not yet run)
   * - W1
     - Atoms streaming during a weight update run on a mixture of old and new
       words, because the lane takes single words between atoms.
     - ``CTRL.HOLD`` stops new atoms and ``STATUS.IDLE`` reports the drain.
       Weight and parameter writes are taken only while idle, else SLVERR.
     - ``test=axi``
   * - W2
     - A core reset alone can leave an accepted AXI write without a response,
       and an AXI reset alone can leave the weight group count out of step.
     - Accesses caught by a core reset are answered SLVERR. Either reset clears
       the staging register, and software rewrites a group from quarter 0.
     - ``test=core_reset``, ``test=axi_reset``
   * - W3
     - An AXI clock gate held open in reset clocks the AXI domain at 678 ps,
       which sign-off never times.
     - Only ``axi_clk_en`` opens the gate in functional mode. The AXI reset is
       held for two ``axi_clk`` edges after release, and the core ignores the
       slave meanwhile.
     - ``test=axi_reset`` (with ``axi_clk_en`` low in reset), clock
       constraints
   * - A1
     - The first trial synthesis of ``nnp_desc`` gave about 365,000 cells, five
       times the plan, because the triplet stage evaluated 16 functions and 96
       derivative components a cycle with about 230 multipliers.
     - Angular functions with zeta 1 to 4 are polynomials in the cosine, so the
       triplet stage accumulates moments and the force scatter applies the
       coefficients. This change was reviewed like the plan, with the
       finite-difference and continuity tests of the model as its cases.
     - model tests (forces against finite differences), ``test=workload``,
       synthesis run record
   * - A2
     - ``nnp_desc`` synthesized to about 253,000 cells, and sign-off of one
       level fits about 110,000 on this machine. The pair stage alone came to
       65,966 cells, although its three radial lanes and its angular unit took
       records in only 128 of every 200 cycles.
     - The pair stage takes a record every five cycles. Its three lanes compute
       the radial functions in phases 0 to 3 and the angular factors in phase
       4, the root and reciprocal use two units each, and the squares and cubes
       of the cutoff share one multiplier. The stage comes to 49,786 cells and
       190 cycles for 32 records.
     - unit bench ``tests/unit/pair`` (every word bit-exact against the
       model), ``test=workload`` at 200 cycles an atom, run record "Pair stage
       at five cycles a record"
   * - W4
     - A reset synchronizer that asserts at once reaches running synchronous
       logic inside its setup window.
     - Assertion passes through the same two flops as release.
     - crossings check at sign-off (not yet run), ``test=core_reset``
   * - A3
     - After the pair-stage change (A2), ``nnp_desc`` is still about 237,000
       cells, 2.1 times the 110,000 that one level's sign-off fits and 3.1
       times the plan. It left 6,178 router violations.
     - Open. The force scatter now shares its ``Rr`` multiplier, its
       accumulator adder and its factor coding, which took ``nnp_desc`` to
       233,603 cells. Sharing its GM units or its final stage does not fit,
       since the scatter has no spare cycle at 200 cycles an atom (run record
       "Force scatter units shared over passes"). The triplet stage (about 90,000 cells)
       needs narrower products, or ``nnp_desc`` must be split into more
       hardened levels. The floorplan figures are redrawn from the next
       synthesis.
     - ``signoff/pending`` (``nnp_desc:size``), run record "First routing of
       every level"
   * - A4
     - With the pair stage at 190 of 200 cycles, its writes to the derivative
       buffer and the per-pair SRAM meet the triplet stage's reads on the same
       macro about 8 to 18 times an atom of 32 records (20 angular). The plan
       only says that a read meeting a write waits, which takes the triplet
       stage to about 203 to 213 cycles, or the pair stage to about 206.
     - The triplet stage has priority on both memories, and the radial word
       now also goes ahead of the force scatter, with which it used to take
       turns. The pair stage's radial and per-pair words wait in one-word
       registers that retry, at most 3 cycles in every testbench run, so the
       pair stage never holds (before, it held 11 cycles over the 32 atoms of
       the workload run). The triplet stage's own 10 waits for 20 members are
       counted in its 200 cycles. An assertion in ``nnp_desc`` fires if the
       pair stage holds for a full register.
     - ``test=workload`` (32-record, 20-angular atoms only) with the assertion
       in ``nnp_desc``. Measured over full load only, that run gives 215
       cycles an atom, so the rate target is still missed for another cause
       (``signoff/pending``).
   * - A5
     - A core reset released with ``atom_valid`` held high: the top takes a
       beat in the first cycle of ``atom_ready``, but ``nnp_desc`` leaves reset
       two cycles later and its pin register clears the beat. The atom is
       lost and the top keeps one of its two credits from then on.
     - The top's atom credit count resets to 0, and ``nnp_desc`` returns its
       two credits as two pulses after its own release. The top drops credit
       pulses in the two cycles after each cycle of its own reset, which also
       covers core resets of one or two cycles that leaked a credit before.
       :doc:`interface` gives the first cycle in which ``atom_ready`` can be
       high.
     - ``test=core_reset`` with ``atom_valid`` held through the release
   * - A6
     - ``nnp_desc``'s SRAMs stood in two unbroken columns along its pin edges,
       with the neighbor records across the 12 um atom and force band, so every
       port net crossed an SRAM on M6 alone. At 09c7a1e global routing was
       1,819 edges short (96,273 tracks over), 204% at the middle of the west
       edge, and detailed routing left 31,372 violations.
     - Each column is a bottom and a top stack flush with the core's edges. The
       west edge opens from 145.5 to 187.2 um over the band and the first pins
       of lane 0, with the records just above, and the east edge opens beside
       the per-pair SRAM. Keep-outs stand in front of each SRAM's pins and of
       the band, placement aims at uniform density, and global routing leaves
       M5 beside the openings to the pins' vias.
     - run record "Routing congestion of nnp_desc": 261 edges short, worst
       146%, and 462 router violations left, so the route is not yet clean
   * - A7
     - The weight write ran from the register block in the west strip to the
       east lanes' pin registers in one cycle, about 450 um, and missed setup
       by 64 ps after the clock tree.
     - One register stage for each lane in the top, held through global
       placement halfway along the lane's strip. Writes come only while the
       tile is idle, so the extra cycle changes no result.
     - the tile testbench (12 of 12 runs), run record "Top congestion and the
       west strip"
   * - A8
     - The 12 um west strip holds the pins of every port but the multicast bus
       with their port registers. The top's detailed route left 8,247
       violations, 3,004 beside the control pins and 4,567 at the junction by
       ``nnp_desc``'s stream pins.
     - The west strip is 20 um wide. It is an edge strip, not a channel between
       partitions, whose 12 um limit stands. A 16 um column in the middle of the
       west channel is open to repeaters only.
     - run record "Top congestion and the west strip": no router violation,
       setup and hold met on extracted wires

Review of the first full pass
-----------------------------

The first full layout of every level and the revised floorplan were read
against the budgets in the same way. These rows hold for the plan before the
revision, and the fixes are in :doc:`floorplan` and the locked limits.

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 18

   * - id
     - failing case
     - fix
     - covered by
   * - F1
     - ``nnp_desc``'s 64x256 columns stood on its west and east port edges, so
       a port net behind a stack climbed the die edge on M5 or crossed 33 um of
       SRAM on M6. The layout kept 318 router markers and -185 ps of setup
       (``grad0_data[59]`` behind seven buffers), with shorts at the pins.
     - No SRAM stands within 20 um of a port pin. Eight derivative SRAMs
       stand in the corners of the port edges beyond the pin spans, with two
       back-to-back pairs in the middle of the north and south edges and the
       per-pair SRAM and the records in the middle.
     - floorplan check (port pins against macro halos, and the old floorplan
       as a failing case), run record "Floorplan revision of nnp_desc"
   * - F2
     - The first limits added ``macro_mw`` to a macro's own Liberty power,
       which already holds 1.345 pJ a clock edge, so a lane read 107 mW of
       macro power against the 49.5 mW specified.
     - The adders are gone from the limits. A level adds only the difference
       for a macro that draws less than its figure.
     - targets check (macro power, with a low case), every level's power run
   * - F3
     - With ``nnp_desc`` at its real size and lanes two SRAMs tall, the tile
       was 1.64:1 against about 1.4:1.
     - Lanes 188 um tall and ``nnp_desc`` as tall as two lanes and a channel:
       580.6 by 412.0 um, 1.41:1. The aspect ratio is a locked goal of 1.35 to 1.45.
     - sign-off goal ``die_aspect`` on the tile
   * - F4
     - A row of six 64x256 with halos takes 211.5 of the 212 um core and
       blocks the pin spans of two lanes.
     - Rows were drawn and compared at global route, and did not route: a 10
       um channel shared by two SRAMs holds 1,042 pin nets. The corner
       arrangement above replaced them.
     - run record "Floorplan revision of nnp_desc"
   * - F5
     - Outline goals 2% either side of today's area leave no room for another
       macro arrangement.
     - The die-area goals run from 2% below to 3% above the outline at RTL
       freeze.
     - sign-off goal ``die_area_um2`` at each level
   * - F6
     - Leftover lane rows could be read as moving the logic band off the pin
       edge, which would repeat R5.
     - The SRAM block stays on the far side and the leftover rows lie above
       and below it.
     - floorplan check on the lane (port pins against macro halos)
   * - F7
     - The 256x128's clock power is 3.97 mW, under its 4 mW figure.
     - A level adds the difference where the comparison finds a macro below
       its figure. With its leakage each 256x128 reads 4.10 mW, so no level
       adds anything.
     - targets check (macro power), lane power run
   * - F8
     - ``nnp_desc`` is twice the 110,000 cells that one sign-off run is said to
       fit.
     - It stays one level with the sign-off time-outs raised. If a whole run
       does not finish within five hours or runs out of memory, it is split
       along the data flow.
     - ``nnp_desc``'s whole sign-off run, with its time and memory
   * - F9
     - With eight derivative SRAMs in the corners, the crossing pins had to
       stand on every M4 track, 20 pins a micron over 62 um a lane, and the
       atom and force pins on every M4 and M6 track of a 12 um band.
       ``nnp_desc``'s detailed route stopped at 140,780 markers, 87% of them
       at those pins.
     - Crossing pins on every other M4 and every other M6 track (70.6 um a
       lane), with every level's M6 tracks moved 4 nm so that the mirrored
       lanes keep both layers on the top's grid, and the atom and force pins
       spread over the 38 um between the west lanes' spans.
     - run record "Floorplan revision of nnp_desc", section "Pins on M4 and
       M6"
   * - F10
     - One descriptor word register fed four port registers, so each of its
       1,024 bits ran along both port edges between two lanes' pin spans and
       crossed the atom and force band. ``nnp_desc``'s detailed route ended at
       53,154 markers, 91% of them at the west edge's middle.
     - The word is built in the receiving lane's port registers from a
       registered 128-bit group, so only the group crosses the die. The lane's
       view of its port in the valid cycle is unchanged.
     - output stage bench (word checked in the lane's valid cycle), tile
       testbench, run record "nnp_desc routes clean"
   * - F11
     - With registers at every derivative SRAM, the triplet stage can hold a
       group of macros for four cycles in a row (a row-k write, the row-j write
       at a loop's end, a read and a write, as at cycles 61 to 64 of an atom of
       19). A radial word pushed into the pair stage's one-word register in the
       cycle before then waits four cycles and is still there when the next word
       is due, so the pair stage holds and the assertion in ``nnp_desc`` fires.
     - The radial queue holds two words. The triplet stage still limits a run
       of holds on one group to four cycles.
     - partition bench ``tests/unit/scatter`` with dense atoms (32 records, 19
       or 20 angular members), which fails on every seed without the second word

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 18

   * - id
     - failing case
     - fix
     - covered by
   * - M1
     - More than 22 angular neighbors overflow a slot.
     - The angular set is capped at 20 and the records at 32, with flags.
     - ``test=mixed`` (overflow atoms)
   * - M2
     - 190 reads and 32 writes a 200-cycle atom exceed one port.
     - Two pairs in each per-pair word.
     - unit bench ``tests/unit/deriv``, ``test=workload``
   * - M3
     - A radial derivative word at 20 bits needs 300 bits.
     - 16-bit scalars, 240 bits.
     - model tests, ``test=workload``
   * - M4
     - A fixed-priority gradient arbiter reorders atoms.
     - Gradient streams are taken in dispatch rotation.
     - ``test=stalls``
   * - M5
     - Registered handshakes at crossings send a word twice or drop one.
     - Credits at every partition crossing.
     - every run (exact beat counts)
   * - M6
     - A registered AWREADY accepts a write during a core reset.
     - The AXI side sees the core reset and holds its readies low.
     - ``test=core_reset``
   * - M7
     - A long core reset stalls the AXI master.
     - None. No port may take a transfer while the logic behind it is in reset,
       and :doc:`interface` states it.
     - ``test=core_reset``
   * - M8
     - An AXI reset with ``axi_clk_en`` low never clocks the AXI flops.
     - The AXI outputs are gated off from the core domain until two
       ``axi_clk`` edges after release (replacing the gate held open, see W3).
     - ``test=axi_reset``
   * - M9
     - A weight write between the forward and reverse passes gives forces of no
       network.
     - Weight writes only while the tile is idle (W1).
     - ``test=axi``
   * - M10
     - SRAM input hold at FF is short of 50 ps.
     - One delay cell on each SRAM input net as well as the clock lead.
     - first full layout pass (not yet run)
   * - M11
     - Lanes need MX and R180 copies as well as MY.
     - Orientations R0, MX, MY and R180.
     - floorplan check (orientations)
   * - M12
     - A 32-bit write cannot change part of a 128-bit word.
     - A staging register, committed by a write to quarter 3.
     - ``test=axi``, every run's weight load
