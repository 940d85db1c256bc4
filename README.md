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

The picture is `nnp_lane` after routing, the repair on extracted wires and the
B0 ECO. The specification is in [doc/](doc/): `specification.rst`,
`interface.rst` (ports and registers), `numerics.rst` (the exact arithmetic),
`floorplan.rst`, `integration.rst`, `model.rst` and `design_review.rst`. Runs
are recorded in [runs/](runs/), with pictures of the other levels in
`doc/images/`.

## Status

**The design is not signed off.** `nnp_lane` signs off at A0 and at B0. The top
routes clean and meets setup, hold, transition, its hold-buffer share and its
channel widths at A0 and after its B0 ECO. Its whole sign-off runs miss on drc
(markers inside the lane and `nnp_desc` cells) and on IR drop once the
partitions' power is counted (9.87%), and lvs and levels stay open where they
read `nnp_desc`. `nnp_desc` is three times its planned size and does not route
clean (318 router markers), so its first full sign-off fails on setup,
transition, IR, drc and lvs. RTL freeze is declared at abbae2c.

Lane figures come from the sign-off runs on the build of bb71268 (A0, the same
layout as that of 29c8530) and on its ECO (B0, recorded at 541d52d). Top figures
come from the recorded whole sign-off runs on the layout of f01637f, with its
nets renamed at f5f6e33 (A0), and on its ECO built at 904230d (B0), with
`nnp_desc`'s views from its clock tree stage, which are estimates. `nnp_desc`
figures come from its sign-off runs on the routed database of 4f227c9 (A0) and
on its ECO at b32b783 (B0), and flat timing from the run on those sign-off
outputs at 2618f8c.

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level, A0 and B0 | `nnp_lane`: SIGNOFF PASS at A0 (27 checks) and at B0 (28 checks). Top at A0: 25 checks pass, and ir, drc, lvs (37 shorts at `nnp_desc`'s pins) and levels stay open under their pending rows (SIGNOFF OPEN). Top at B0: 27 checks pass; drc fails, lvs (34 shorts) and levels open. `nnp_desc` at A0: 14 checks pass; size, routing, electrical, parasitics, slack, ir, drc and lvs fail, four constraint audits did not finish within sign-off's hour, and the run was not recorded. `nnp_desc` at B0: frozen (6 clock buffers moved) and electrical fail and slack misses; the rest not run | [lane A0](runs/signoff-lane-pass.rst), [lane B0](runs/eco-b0-lane.rst), [top](runs/top-signoff.rst), [`nnp_desc`](runs/desc-signoff.rst) |
| core clock, setup (SS, 5% OCV, 20 ps) | 678 ps, WNS >= 0 | lane +35.1 ps (A0), +35.0 ps (B0); top +10.9 ps (A0 and B0); `nnp_desc` -185.1 ps; flat -181.7 ps between registers, all in `nnp_desc` or at its outputs | sign-off, [flat timing](runs/flat-timing.rst) |
| hold (FF) | 5 ps uncertainty at A0, 10 ps at B0 | lane +14.8 ps at A0, +9.8 ps at B0; top +11.4 ps at A0, +6.5 ps at B0; `nnp_desc` passes at A0, +2.2 ps at B0; flat +1.6 ps between registers | sign-off, [flat timing](runs/flat-timing.rst) |
| max transition | 150 ps data at A0, 110 ps at B0, 90 ps clock | lane: worst 122.9 ps at A0, 105.7 ps at B0; top: no miss at A0 or B0; `nnp_desc`: 192 pins over 150 ps at A0 (worst 678 ps), 626 over 110 ps at B0 | sign-off |
| B0 change | at most 3% of instances, no loss of setup | lane: 7 of 52,744 instances (0.01%), setup unchanged; top: 63 of 24,688 (0.26%), setup +10.9 ps at A0 and B0; `nnp_desc`: 3,901 of 300,995 (1.30%), setup -185.1 to -344.7 ps at sign-off | [lane B0](runs/eco-b0-lane.rst), [top](runs/top-hold-trim.rst), [`nnp_desc`](runs/desc-signoff.rst) |
| hold buffers after the ECO | under 7% of cell area | lane 4.60%, top 6.81% at B0 | `make targets-check STEPPING=B0`, [top](runs/top-hold-trim.rst) |
| static IR drop | 2.5% a rail, shared as 0.7% a partition and 1.8% the top | lane 0.52% VDD, 0.62% VSS; `nnp_desc` 0.714% VDD, 0.712% VSS; top 9.87% VDD, 8.82% VSS at A0 with the partitions' 785 mW, fed at bump sites on M9 (the B0 run reads 1.56% because it finds no B0 partition report and counts them at 0 W) | sign-off, [top](runs/top-signoff.rst) |
| AXI4-Lite clock | 1,356 ps, generated from `clk` | constrained and timed at every stage | [placement](runs/placement-first.rst) |
| scan shift | 100 MHz, 8 chains a level | 8 chains at every level; the shift simulation flushes every chain of the three levels at placement | `make scan-check` |
| port budgets | atom 300, force 340, multicast 240, AXI 610 ps | lane and top port budgets pass at sign-off; `nnp_desc`'s descriptor outputs miss by up to 173.9 ps | sign-off |
| SLVT share | at most 28% of cells | lane 6.2% (B0), top 24.1% (B0); `nnp_desc` 23.7% at placement | targets check, [placement](runs/placement-first.rst) |
| utilization | 62% lane, 60% `nnp_desc` | 62.3%, 60.0% | floorplan check |
| channels between partitions | at most 12 um | 11.994 um west and 11.970 um east of `nnp_desc`, 12.000 um between the lanes of a side | targets check, floorplan check |
| throughput | 200 cycles an atom at 16 columns | 200 cycles, measured over full load | [rate](runs/rate.rst) |
| cells | lane 48,000, `nnp_desc` 75,000, top 25,000 | lane 40,291, `nnp_desc` 233,603, top 25,602 own cells after routing | synthesis, [top](runs/top-congestion.rst) |

Closed:

- The specification, the review table, the reference model, the RTL of every
  unit at full size, and the top-level testbench. Over all its runs it covers
  99.3% of the tile's RTL lines and 98.9% of its branches (the top's B0
  sign-off run at cfc3e48; `nnp_desc` alone 99.5% and 95.4%, the lane 99.2% and
  98.3% at its sign-off). The tile's mutation run leaves one survivor, which
  cannot change the tile's ports (`tb/README.rst`), and `nnp_desc`'s mutation
  run at its sign-off passes.
- `nnp_lane` through synthesis, scan, clock tree, routing, the repair on
  extracted wires, GDS, LEF and Liberty views at SS, TT and FF, its full
  sign-off, and the B0 ECO with its own sign-off (`signoff/nnp_lane_b0.toml`,
  with a `[frozen]` table against the A0 database).
- The top through routing with no router marker, the repair on extracted
  wires, GDS, and its B0 ECO. The routed repair reads OpenROAD's extraction,
  as sign-off does, and takes out the hold delay that the earlier stages added
  beyond the margin, so hold cells fell from 11.88% to 6.81% of cell area. The
  east lanes stand one grid step nearer, and every channel is within 12 um
  ([top hold cells](runs/top-hold-trim.rst)).
- Flat timing of the tile on every level's sign-off outputs, one corner a
  session ([flat timing](runs/flat-timing.rst)).
- RTL freeze at abbae2c: the RTL of every level as of that commit. From here on
  the RTL changes only for a report, a review finding or a failing test, and
  CI runs coverage.
- Review findings A4, A5 and A6 (nnp_desc's SRAM columns at its pin edges).
- CI checks on every level (route report, equivalence of the last routed
  netlist, and their failing cases).

Open:

- `nnp_desc` is 3.1 times its planned size (A3 in the review). Three changes
  of the arithmetic took it from about 365,000 cells to 233,603, and at one
  triplet a cycle no unit has a cycle to spare. Its route leaves 318 markers
  where the nets of the lane pins behind its lower SRAM stacks turn into the
  logic. That route is extracted with its faults and not repaired, so its setup
  (-185.1 ps), transition, drc (10 spacing faults), lvs (76 shorts, 3 opens)
  and IR (0.714%) miss at sign-off. Its views for the top come from the clock
  tree stage and are estimates. The flow's equivalence checker gives no answer
  at this size, where sign-off's own rtl check proves the netlist. Its B0 ECO
  loses setup, and its B0 sign-off fails frozen, electrical and slack (-344.7 ps).
- The top's IR drop: 9.87% against its 1.8% share, once the partitions'
  785 mW are counted. A mesh three times as dense on M8 and M9 read 6.79%, so
  most of the drop lies below M8 ([top sign-off](runs/top-signoff.rst)).
- The top's drc: 96 M4 spacing markers at an SRAM column's pin edge inside the
  lane cells, which the lane's own runs take as black boxes, and the rest
  inside `nnp_desc`'s cell. Its lvs and levels fail on `nnp_desc`.
- The release run of `make signoff`.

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
`make ci` takes about two hours, most of it the routing of `nnp_desc`.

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
