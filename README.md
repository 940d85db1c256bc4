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
`nnp_desc` now has registers at every derivative SRAM, so its wires across
the die run register to register, and it misses setup by 10.5 ps at sign-off
(-434.3 ps before), on 62 ends at the east lanes' gradient port registers. The
top meets setup and hold on these views, and misses only `nnp_desc`'s min
period (-7.9 ps) among its timing items. The tile is 596.5 by 412.0 um
(1.448:1), and `nnp_desc` at its specified 60% is 4.5% over its die-area goal.

Figures come from the build of d28a4dc for `nnp_desc` and the top, and of
f9846da for the lane, whose RTL and layout scripts are unchanged since but for
the B0 ECO's reroute bound, which the lane does not reach. Lane figures come
from its recorded whole sign-off runs: A0 again at fb5bcdd (SIGNOFF PASS, 28
checks), B0 at f9846da, which the top's levels check counts as changed since,
because the lane's bench runs the whole tile's RTL and `nnp_desc`'s files have
changed (a B0 rerun was stopped at the session's end with 26 checks passed); `nnp_desc`'s from `signoff run --only
slack,electrical,rtl,equiv` (A0) and `--only slack,electrical,frozen` (B0);
the top's A0 figures from a whole run that ended in its drc, and its B0 figures
from `--only` runs ([runs/index.rst](runs/index.rst)). RTL freeze is declared at abbae2c.

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level, A0 and B0 | `nnp_lane`: SIGNOFF PASS at A0 (28 checks) and B0 (29 checks). Top A0: a whole run on the build of d28a4dc passed 22 checks and left slack (min period), IR and lvs open and electrical failed (two pins); its drc was killed by the machine's out-of-memory killer after 142 windows, with the top's B0 run beside it, so the run is not recorded. Top B0: of the checks run with `--only` (all but drc, mutants, bench, coverage and gatesim), frozen, electrical and the top's setup and hold pass, and slack (min period), IR, lvs and levels stay open as at A0 `nnp_desc`: no whole run | [lane A0](runs/signoff-lane-pass.rst), [lane B0](runs/eco-b0-lane.rst), [`nnp_desc`](runs/desc-sram-registers.rst), [top](runs/top-signoff.rst) |
| core clock, setup (SS, 5% OCV, 20 ps) | 678 ps, WNS >= 0 | lane +37.0 ps (A0), +36.4 ps in the B0 flow; top passes at every corner, min period at `nnp_desc`'s clock pin -7.9 ps at SS; `nnp_desc` -10.5 ps (62 of 92,316 ends) | sign-off |
| hold (FF) | 5 ps uncertainty at A0, 10 ps at B0 | lane +11.5 ps at A0, B0 passes; top passes at A0; `nnp_desc` +12.2 ps at A0, +4.0 ps in its B0 flow (functional and shift) | sign-off, flow |
| max transition | 150 ps data at A0, 110 ps at B0, 90 ps clock | lane: no miss at A0 or B0; top: 2 pins at 158 ps on one scan-input net at A0; `nnp_desc`: 17 pins at A0 (worst 222.9 ps), none at B0 | sign-off |
| B0 change | at most 3% of instances, no loss of setup | lane 0.01%, setup unchanged; `nnp_desc` 0.08% (259 instances), setup -11.5 to -11.3 ps; top 0.14% (42 instances), setup unchanged (+6.6 ps in the flow) | ECO log |
| static IR drop | 2.5% a rail, shared as 0.7% a partition and 1.8% the top | lane 0.44% VDD; top VSS 1.98% against 1.8% at `u_lane1` (VDD passes) | sign-off, [top grid](runs/top-ir.rst) |
| macro power | each 256x128 at 4 mW, 64x256 at 2.5 mW, others 1.5 mW | every 256x128 4.097 to 4.104 mW with its leakage, the register file 8.07 mW; no level adds any | `make targets-check` |
| outlines | lane 29,500 to 31,000 um2, `nnp_desc` 81,200 to 85,400 um2, tile at most 246,000 um2 and 1.35 to 1.45:1 | 30,301 um2; `nnp_desc` 89,219 um2 (4.5% over, at its specified 60%); tile 245,786 um2, 1.448:1 | floorplan |
| AXI4-Lite clock | 1,356 ps, generated from `clk` | constrained and timed at every stage; the port's gates open and close only on `axi_clk` edges | [AXI port in a core reset](runs/axi-core-reset.rst) |
| scan shift | 100 MHz, 8 chains a level | 8 chains at every level; shift hold repaired to the functional margin at A0 and by the B0 ECO | [shift hold](runs/shift-hold-b0.rst), sign-off |
| port budgets | atom 300, force 340, multicast 240, AXI 610 ps | lane and top port budgets pass at sign-off | sign-off |
| SLVT share | at most 28% of cells | lane 4.4%; whole tile 18.7% at A0 (103,635 of 555,005 cells), hold buffers 3.14% of cell area at A0 | `make targets-check`, `make targets-check-tile` |
| utilization | 62% lane, 60% `nnp_desc` | 62.4%, 60.1% | floorplan check |
| channels between partitions | at most 12 um | every channel within 12 um | floorplan check |
| throughput | 200 cycles an atom at 16 columns | 198 cycles, measured over full load | testbench workload run |
| cells | lane 48,000, `nnp_desc` 235,000, top 25,000 | lane 40,291, `nnp_desc` 249,837 at synthesis | synthesis |

Closed:

- The specification, the review table, the reference model, the RTL of every
  unit at full size, and the top-level testbench, whose ten runs pass on the
  RTL of d28a4dc. The tile's mutation run leaves one survivor, which cannot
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
- `nnp_desc` through routing with no router marker and one round of repair on
  extracted wires, with GDS and views from its routed database, and its B0 ECO
  with B0 views, which the top's B0 takes. Sign-off's rtl check passes on its
  routed netlist of d28a4dc, with 4,306 of 143,045 compare points (the triplet
  stage's sums, and 32 port registers behind a register that the RTL reader
  names by its flat index, listed under `[[retimed]]`) resting on 20,000
  random cycles rather than a proof; equiv proves the routed netlist equal to
  the synthesized one.
- The top on every partition's routed views, through routing with no router
  marker and the repair on extracted wires, meeting setup and hold.
- Shift-mode hold: the routed repair leaves it at the functional margin at
  every level, and the B0 ECO repairs it with B0's uncertainty.
- The route check judges setup and hold under their own pending rows, and
  fails on its cases in `tests/cases/route_bad`; the floorplan and targets
  checks fail on their cases in `tests/cases/`.
- Flat timing of the lane on its sign-off outputs, one corner a session.
- Review findings A4 to A6 and F1 to F11 in `doc/design_review.rst`.

Open:

- `nnp_desc`'s setup (-10.5 ps at the east gradient port registers) and its 17
  slew pins at A0. The B0 ECO's driver resizing mends every such net at B0 and
  is the next step for A0. A second routed repair round was tried and reached
  -1.3 ps, within the spread between reroutes, and is not kept.
- `nnp_desc`'s die area, 4.5% over the goal drawn from the netlist at RTL
  freeze, since the register stages added 3,450 um2 of cells at the specified
  60%.
- The wells: the top's lvs finds 1,168 n-wells with no tap, inside
  `nnp_desc`. The strips kept free for wires in front of each SRAM's pin edge
  and beside the atom and force band hold no cells and no fill, so the rows'
  short pieces between a strip and a macro halo or the core edge have their
  own n-well and no tap. The strips need fill, or a tap in each such piece.
- The top's IR drop (VSS 1.98% against its 1.8% share) and its two slew pins.
- `nnp_desc`'s whole sign-off (drc, lvs, IR, parasitics, port skew, record),
  the flow's own equivalence proof of `nnp_desc` (undecided), flat timing of the
  tile, and the release run of `make signoff`.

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
`nnp_desc`, and six for the router. `make ci` took 6,668 s (111 minutes) on
the CI machine at d296e4e, with the lane and `nnp_desc` built side by side and
most of it in the routing of `nnp_desc`. That is inside CI's 180 minutes but
over the 30 minutes aimed at.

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
