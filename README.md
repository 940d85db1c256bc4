# Poinsettia-NNP tile

Poinsettia-NNP is the neural-network potential tile of a molecular-dynamics
accelerator, in ASAP7 at 1.475 GHz (678 ps at SS, 0.63 V, 100 C). A tile takes
one center atom with up to 32 neighbors and returns the atom's energy and a force
for every pair. A descriptor partition (`nnp_desc`) computes 48 radial and 16
angular symmetry functions and their derivatives, four network lanes
(`nnp_lane`) run a 64-48-48-1 BF16 network forward and backward, and the force
scatter turns the descriptor gradients into forces. The top (`nnp_tile`) holds
the I/O registers, the AXI4-Lite register block and the multicast stages.

![The routed lane](doc/images/nnp_lane_routed.png)

The picture is `nnp_lane` after routing and the repair on extracted wires. The specification is in [doc/](doc/): `specification.rst`,
`interface.rst` (ports and registers), `numerics.rst` (the exact arithmetic),
`floorplan.rst`, `integration.rst`, `model.rst` and `design_review.rst`. Runs
are recorded in [runs/](runs/), with pictures of the other levels in
`doc/images/`.

## Status

**The design is not signed off.** `nnp_lane` signs off at A0 and at B0.
`nnp_desc` misses setup by 1.3 ps at SS at sign-off, on 13 of 92,316 ends, and
passes at TT and FF; the last layout missed by 41.3 ps. It is now synthesized
at the longest effort and placed, clock-tree built and globally routed at the
layout tool's high effort, and its B0 ECO loses no setup in its own timing.
The top misses setup by 1.3 ps at SS on three `force_ready` ends and passes
hold; its B0 ECO gains setup (+2.4 ps at sign-off) and passes hold and
transition, leaving only `nnp_desc`'s own miss at the top's B0. The tile is
594.5 by 412.0 um (1.443:1), and `nnp_desc` at its specified 60% is 3.5% over
its die-area goal.

Figures come from the builds of 0cfc955 for the lane and `nnp_desc` (A0 and
B0) and of 5f6c3c4 for the top, with its B0 ECO of 1d6f8c2. The lane's come
from its recorded whole sign-off runs (A0: SIGNOFF PASS, 28 checks; B0: SIGNOFF PASS, 29 checks);
`nnp_desc`'s from `signoff run --only slack,electrical,rtl,equiv` (A0) and
`--only slack,electrical,frozen` (B0); the top's from `--only slack,electrical`
(A0) and `--only slack,electrical,frozen` (B0) ([runs/index.rst](runs/index.rst)). RTL freeze is declared at abbae2c.

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level, A0 and B0 | `nnp_lane`: SIGNOFF PASS at A0 (28 checks) and B0 (29 checks). Top A0, `--only slack,electrical`: electrical passes, slack open (setup at `force_ready`, `nnp_desc`'s min period); lvs and power passed on b7dd87c's partitions. Top B0, `--only slack,electrical,frozen`: frozen and electrical pass, slack open (`nnp_desc`'s min period only). `nnp_desc`: rtl, equiv and electrical pass, slack open; `nnp_desc_b0`: frozen passes, slack and electrical open; no whole run | [lane A0](runs/signoff-lane-pass.rst), [lane B0](runs/eco-b0-lane.rst), [`nnp_desc`](runs/desc-effort.rst), [top](runs/top-signoff.rst) |
| core clock, setup (SS, 5% OCV, 20 ps) | 678 ps, WNS >= 0 | lane +37.0 ps (A0 and B0); top -1.3 ps (3 `force_ready` ends), min period at `nnp_desc`'s clock pin -1.3 ps; `nnp_desc` -1.3 ps (13 of 92,316 ends, TNS -7.7 ps), +75.9 ps at TT and +109.6 ps at FF; top B0 +2.4 ps | sign-off |
| hold (FF) | 5 ps uncertainty at A0, 10 ps at B0 | lane +11.5 ps at A0, +6.9 ps at B0; top +6.1 ps at A0, +4.3 ps at B0; `nnp_desc` +6.6 ps at A0, +4.6 ps at B0 | sign-off |
| max transition | 150 ps data at A0, 110 ps at B0, 90 ps clock | no pin over the limit at A0 at any level (lane, top and `nnp_desc` at sign-off); at B0 the lane and the top have none, and `nnp_desc` 5 pins at SS, the worst at 132.0 ps | sign-off |
| B0 change | at most 3% of instances, no loss of setup | lane 0.01%, setup unchanged; `nnp_desc` 0.13% (402 instances), setup -1.7 to -1.5 ps at SS and unchanged at FF in its own timing, -1.3 to -1.2 ps at SS at sign-off, unchanged at TT and FF; top 0.22%, setup +1.3 to +4.7 ps at SS and +136.8 to +138.5 ps at FF in its own timing, -1.3 to +2.4 ps at SS at sign-off | ECO log, sign-off |
| static IR drop | 2.5% a rail, shared as 0.7% a partition and 1.8% the top | lane 0.44% VDD; top VSS 1.98% against 1.8% at the lanes' middle on the layout of d28a4dc (VDD 1.47%); a trial grid on b7dd87c's layout read 1.97% and is not kept | sign-off, [top grid](runs/top-ir.rst) |
| macro power | each 256x128 at 4 mW, 64x256 at 2.5 mW, others 1.5 mW | every 256x128 4.097 to 4.104 mW with its leakage, the register file 8.07 mW; no level adds any | `make targets-check` |
| outlines | lane 29,500 to 31,000 um2, `nnp_desc` 81,200 to 85,400 um2, tile at most 246,000 um2 and 1.35 to 1.45:1 | 30,301 um2; `nnp_desc` 88,423 um2 (3.5% over, at its specified 60%); tile 244,940 um2, 1.443:1 | floorplan |
| AXI4-Lite clock | 1,356 ps, generated from `clk` | constrained and timed at every stage; the port's gates open and close only on `axi_clk` edges | [AXI port in a core reset](runs/axi-core-reset.rst) |
| scan shift | 100 MHz, 8 chains a level | 8 chains at every level; shift hold repaired to the functional margin at A0 and by the B0 ECO | [shift hold](runs/shift-hold-b0.rst), sign-off |
| port budgets | atom 300, force 340, multicast 240, AXI 610 ps | lane port budgets pass; the top's `force_ready` input misses setup by 1.3 ps at A0 and passes at B0, the others pass | sign-off |
| SLVT share | at most 28% of cells | tile 15.4% at A0 and B0 (lane 4.4%, `nnp_desc` 21.6%, top 26.8% of its own cells); hold buffers 2.87% of the tile's cell area at A0 and 2.85% at B0 (at most 7%) | `make targets-check-tile` |
| utilization | 62% lane, 60% `nnp_desc` | 62.4%, 60.0% | floorplan check |
| channels between partitions | at most 12 um | every channel within 12 um | floorplan check |
| throughput | 200 cycles an atom at 16 columns | 198 cycles, measured over full load | testbench workload run |
| cells | lane 48,000, `nnp_desc` 235,000, top 25,000 | lane 40,291, `nnp_desc` 244,950 at synthesis | synthesis |

Closed:

- The specification, the review table, the reference model, the RTL of every
  unit at full size, and the top-level testbench, whose ten runs pass on the
  RTL of 5901647. The tile's mutation run leaves one survivor, which cannot
  change the tile's ports (`tb/README.rst`).
- The AXI4-Lite port in a core reset: the write-first rule holds across the
  reset, and every AXI output changes only just after an `axi_clk` edge
  outside an AXI reset, so the multicycle exception from the port gates holds
  for every transition it covers. The testbench's `write_first` run and its
  output timing check failed before the change.
- `nnp_lane` on its 188 um outline, through synthesis, scan, clock tree,
  routing, the repair on extracted wires, GDS, LEF and Liberty views at SS, TT
  and FF, its full sign-off, and the B0 ECO with its own sign-off
  (`signoff/nnp_lane_b0.toml`, with a `[frozen]` table against the A0
  database).
- `nnp_desc` through routing with no router marker and the repair on
  extracted wires, whose later rounds are kept only where setup ends no
  worse, with GDS and views from its routed database, and its B0 ECO with B0
  views. Its setup went from -41.3 to -1.3 ps at SS and passes at TT and FF,
  with electrical passing, after synthesis at the longest effort and layout
  at high effort up to global route; the routed repair's last slew rounds aim
  at B0's 110 ps, so the B0 ECO changes 0.13% of the instances and loses no
  setup in its own timing ([effort](runs/desc-effort.rst)).
- Equivalence of `nnp_desc`'s routed netlist of 0cfc955: sign-off's rtl check
  passes with no `[[retimed]]` entry, and its equiv check proves the routed
  netlist equal to the synthesized one. 4,120 of its 143,810 compare points
  rest on 20,000 random cycles (the first named are the triplet stage's
  `tri_sums`), as on the last netlists
  ([register names](runs/desc-register-names.rst)).
- The top on every partition's routed views, through routing with no router
  marker and the repair on extracted wires, with no slew miss and hold
  passing at sign-off. The blocks' M7 straps now stay inside each block's
  outline, which at `nnp_desc`'s new width had cost 131 router markers.
- The wells: the strips kept free for wires in front of `nnp_desc`'s SRAM pin
  edges and beside its atom and force band now get plain fillers after the last
  route, and the top's lvs passes all its items on b7dd87c's partitions, run
  on the top built with the trial grid of the IR record (1,168 n-wells without
  tap inside `nnp_desc` before).
- Shift-mode hold: the routed repair leaves it at the functional margin at
  every level, and the B0 ECO repairs it with B0's uncertainty.
- The route check judges setup and hold under their own pending rows, and
  fails on its cases in `tests/cases/route_bad`; the floorplan and targets
  checks fail on their cases in `tests/cases/`.
- Flat timing of the lane on its sign-off outputs, one corner a session.
- Review findings A4 to A6 and F1 to F11 in `doc/design_review.rst`.

Open:

- `nnp_desc`'s setup, -1.3 ps at SS on 13 ends (TNS -7.7 ps, the worst in
  the scatter's force unit); TT and FF pass
  ([effort](runs/desc-effort.rst)).
- The top's setup at A0, -1.3 ps at SS on three ends from `force_ready` to
  `u_force_out.force_data`, whose window between the force port's 340 ps and
  hold is narrow. Its B0 ECO gains it back (+2.4 ps).
- `nnp_desc`'s die area, 3.5% over the goal drawn from the netlist at RTL
  freeze, since the register stages added 3,450 um2 of cells at the specified
  60%.
- The top's IR drop, VSS 1.98% against its 1.8% share at the lanes' middle.
  M7 joins beside that point were tried and moved it by 0.1 mV
  ([top grid](runs/top-ir.rst)).
- `nnp_desc`'s B0 leaves 5 pins over 110 ps at SS, the worst at 132.0 ps,
  which its last round's route made, and misses setup by 1.2 ps as A0 does.
- `nnp_desc`'s whole sign-off (drc, lvs, IR, parasitics, port skew, record),
  the flow's own equivalence proof of `nnp_desc` (undecided on the layout of
  d28a4dc, not run since), the top's drc, the top's B0 drc, lvs and IR, flat
  timing of the tile, and the release run of `make signoff`.

Every open item with a figure stands in `signoff/pending`.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,mutants,coverage`
on the top and `--only lock,design,bench` on the partitions, the four-state reset check,
the layout flow at full size through detailed routing and the repair on routed
wires at every level, as far as each level goes, the route check of each level
against `signoff/pending`, the equivalence of each level's last routed netlist
to its RTL, the failing cases of these checks and of the floorplan check, and
`signoff run --early` on each placed level. `make route LEVEL=nnp_lane` (or
`nnp_desc`, `nnp_tile`) builds one level through routing, `make eco` its B0
database, `make gds abstract` its hand-off views and `make eco-abstract` the
views of its B0 database. `make flat-timing LEVEL=nnp_tile` times the tile flat
from every level's sign-off outputs, and `make targets-check` holds a level to
the targets that sign-off does not measure. A stage is redone only
when the content of its inputs changes, not their dates
([Rebuilds by content](runs/make-content.rst)). Placement, the clock tree and the
router depend on their thread counts, so these are fixed: one thread, six for
`nnp_desc`, and six for the router. `make ci` took 5,927 s (99 minutes) on the CI machine at dc9d2e7, with the
lane and `nnp_desc` built side by side and most of it in the routing of
`nnp_desc`, whose second round of repair on routed wires now adds about 15
minutes. That is inside CI's 180 minutes but over the 30 minutes aimed at.
Since 42c912d `nnp_desc` is placed and its tree built at high effort, which
adds about eight minutes to its build before routing, and its synthesis at
the longest effort takes about four minutes.

The project needs the machine's `signoff` command, which is its sign-off; only
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
equivalence tools, their versions and the step each runs are listed in
[tools/README.rst](tools/README.rst). Open tools do the rest: Verilator for the
testbench, OpenROAD for pictures, Python 3 with NumPy and pytest for the model.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog by level, wrappers in `common/`, behavioral SRAM models in `macros/` |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model and the float reference |
| `tests/` | vector cases with their generator, unit testbenches, failing cases for the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout stages, by level |
| `signoff/`, `designs/`, `design.json` | sign-off configuration and the locked limits |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | run records |
| `doc/` | the specification and notes |
