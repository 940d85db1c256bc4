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

**The design is not signed off.** The outlines follow the corrected plan:
lanes of 161.2 by 187.9 um, `nnp_desc` 215.1 by 387.8 um with no SRAM in front
of its port pins, and a tile of 581.6 by 412.0 um (1.41:1). `nnp_lane` signs
off at A0 and at B0. `nnp_desc` now routes with no router marker, since each
descriptor word is built in its lane's port registers, but it misses setup by
434.6 ps in the flow on paths that cross the die between the triplet stage,
the derivative SRAMs and the force scatter. The top routes clean on
`nnp_desc`'s routed views and misses setup by 70.7 ps, at the east lanes'
gradient inputs of `nnp_desc`.

Lane figures come from the recorded sign-off runs on a rebuild at 728a8eb,
which match those of 4db5fbc (A0 and B0). `nnp_desc` figures come from its
flow on the build of 93f044c (run record "nnp_desc routes clean"). `nnp_desc`'s sign-off figures come from `signoff run --only slack,electrical`
on that build. Top figures come from a whole sign-off run on the build of
c9d6f6f, stopped in its drc and not recorded. RTL freeze is declared at abbae2c.

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level, A0 and B0 | `nnp_lane`: SIGNOFF PASS at A0 (28 checks) and at B0 (29 checks). Top: a whole run on the build of c9d6f6f passed 23 checks and left slack, IR and lvs open; its drc had not finished after 65 minutes when the session's time ran out, so that run was stopped and is not recorded. `nnp_desc`: no whole run; its constraint audits on an older layout pass but for port skew (35.6 ps against 33.9) | [lane A0](runs/signoff-lane-pass.rst), [lane B0](runs/eco-b0-lane.rst), [`nnp_desc`](runs/desc-route-clean.rst), [top](runs/top-signoff.rst) |
| core clock, setup (SS, 5% OCV, 20 ps) | 678 ps, WNS >= 0 | lane +37.0 ps (A0 and B0); top -70.7 ps at the east lanes' gradient inputs of `nnp_desc`, and -238.4 ps at `nnp_desc`'s min period; `nnp_desc` -434.3 ps on its clean route (sign-off --only slack) | sign-off, flow |
| hold (FF) | 5 ps uncertainty at A0, 10 ps at B0 | lane +9.7 ps at A0, +5.2 ps at B0; top passes at A0; `nnp_desc` +10.1 ps; no B0 run of `nnp_desc` or of the top on these layouts | sign-off, flow |
| max transition | 150 ps data at A0, 110 ps at B0, 90 ps clock | lane: no miss at A0 or B0; top: no miss at A0; `nnp_desc`: 190 pins over, the worst at 887.5 ps | sign-off, flow |
| B0 change | at most 3% of instances, no loss of setup | lane: 0.01% of instances, setup unchanged; `nnp_desc` and the top: not run on these layouts | ECO log |
| static IR drop | 2.5% a rail, shared as 0.7% a partition and 1.8% the top | lane 0.44% VDD; top 2.18% VSS against 1.8% (VDD passes) on the layout of c9d6f6f | sign-off, [top grid](runs/top-ir.rst) |
| macro power | each 256x128 at 4 mW, 64x256 at 2.5 mW, others 1.5 mW | every 256x128 4.097 to 4.104 mW with its leakage, the register file 8.07 mW; no level adds any | `make targets-check` |
| outlines | lane 29,500 to 31,000 um2, `nnp_desc` 81,200 to 85,400 um2, tile at most 246,000 um2 and 1.35 to 1.45:1 | 30,301, 83,437 and 239,645 um2, 1.41:1 | floorplan |
| AXI4-Lite clock | 1,356 ps, generated from `clk` | constrained and timed at every stage | [placement](runs/placement-first.rst) |
| scan shift | 100 MHz, 8 chains a level | 8 chains at every level; shift hold at the top mended in the routed repair | `make scan-check`, sign-off |
| port budgets | atom 300, force 340, multicast 240, AXI 610 ps | lane and top port budgets pass at sign-off | sign-off |
| SLVT share | at most 28% of cells | lane 4.4%; whole tile 16.0% at A0; lane hold cells 3.21% of cell area at B0, whole tile 2.93% at A0 | `make targets-check`, `make targets-check-tile` |
| utilization | 62% lane, 60% `nnp_desc` | 62.4%, 60.0% | floorplan check |
| channels between partitions | at most 12 um | every channel within 12 um | floorplan check |
| throughput | 200 cycles an atom at 16 columns | 200 cycles, measured over full load | [rate](runs/rate.rst) |
| cells | lane 48,000, `nnp_desc` 235,000, top 25,000 | lane 40,291, `nnp_desc` 235,675 at synthesis | synthesis |

Closed:

- The specification, the review table, the reference model, the RTL of every
  unit at full size, and the top-level testbench. Over all its runs it covers
  99.3% of the tile's RTL lines and 98.9% of its branches (the top's B0
  sign-off run at cfc3e48; `nnp_desc` alone 99.5% and 95.4%, the lane 99.2% and
  98.3% at its sign-off). The tile's mutation run leaves one survivor, which
  cannot change the tile's ports (`tb/README.rst`), and `nnp_desc`'s mutation
  run at its sign-off passes.
- `nnp_lane` on its 188 um outline, with its crossing pins on M4 and M6,
  through synthesis, scan, clock tree,
  routing, the repair on extracted wires, GDS, LEF and Liberty views at SS, TT
  and FF, its full sign-off, and the B0 ECO with its own sign-off
  (`signoff/nnp_lane_b0.toml`, with a `[frozen]` table against the A0
  database).
- `nnp_desc` through routing with no router marker, after its descriptor word
  moved into the lanes' port registers, and one round of repair on extracted
  wires, with GDS and views from its routed database
  ([`nnp_desc` routes clean](runs/desc-route-clean.rst)).
- The top on the 581.6 by 412.0 um outline, on every partition's routed
  views, through routing with no router marker (every crossing pin on its
  tracks) and the repair on extracted wires, which also mends hold in scan
  shift. Every level's routed repair reads OpenROAD's extraction, as sign-off
  does, and reads its port budgets again on it.
- The floorplan check fails where a macro stands in front of a partition's
  port pins, and the targets check compares every macro's power with its
  specified figure; both are seen to fail on cases in `tests/cases/`.
- Flat timing of the lane on its sign-off outputs, one corner a session. The
  tile's flat run waits for `nnp_desc`'s ([flat timing](runs/flat-timing.rst)).
- RTL freeze at abbae2c: the RTL of every level as of that commit. From here on
  the RTL changes only for a report, a review finding or a failing test, and
  CI runs coverage.
- Review findings A4 to A6 and F1 to F10 in `doc/design_review.rst`.
- `nnp_desc`'s constraint audits (sdc, exceptions, constrained) at its full
  size, with the time-outs raised fourfold (3 h 46 min for the four audits).
- The targets check also judges the whole tile's SLVT and hold-buffer shares
  (`make targets-check-tile`), and fails on a case over both limits.
- CI checks on every level (route report, equivalence of the last routed
  netlist, and their failing cases).

Open:

- `nnp_desc`'s setup: -434.6 ps in the flow on its clean route, over about
  8,000 ends. The twelve derivative SRAMs stand in the corners and at the north
  and south edges, up to 230 um from the triplet stage that reads and writes
  all of them, and the scatter's read register takes the data of all twelve.
  Sizing and buffers do not close such paths. The next change is a register
  stage at each group of derivative SRAMs, with the triplet stage's forwarding
  moved by the same cycle. Its 190 slew and capacitance misses stay too,
  because a second repair round left the router short of a clean route.
  `nnp_desc`'s drc, lvs, IR, port skew, B0 ECO and whole sign-off were not run
  on this layout.
- The top's setup: -70.7 ps at SS from the east lanes' gradient outputs into
  `nnp_desc`, whose own port registers for them stand far inside it (its
  worst path, -434.3 ps), and `nnp_desc`'s min period. The `force_ready` miss
  is gone. Holding those registers beside their pins during placement was
  tried and broke hold (-94.9 ps at global route), so it is not kept.
- The top's IR drop (VSS 2.18% against its 1.8% share, at the south edge),
  its lvs (1,050 n-wells reach no tap, most inside `nnp_desc`'s area, cause
  not traced), drc, levels, B0 ECO and flat timing on these layouts.
- The release run of `make signoff`. CI last took 5,873 s, at d4ff146, before
  `nnp_desc` routed; its routed repair now routes the whole level again once,
  in about 25 minutes.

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
`nnp_desc`, and six for the router. On this 15-core machine
`make ci` took 5,873 s (98 minutes) in its last measured run, on the CI
machine at d4ff146, with the lane and `nnp_desc` built side by side and most of
it in the routing of `nnp_desc`. That is inside CI's 180 minutes but over the
30 minutes aimed at.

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
