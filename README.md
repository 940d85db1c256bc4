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

The picture is `nnp_lane` after routing and the repair on extracted wires. The
specification is in [doc/](doc/): `specification.rst`, `interface.rst` (ports
and registers), `numerics.rst` (the exact arithmetic), `floorplan.rst`,
`integration.rst`, `model.rst` and `design_review.rst`. Runs are recorded in
[runs/](runs/), with the tile and `nnp_desc` placements in `doc/images/`.

## Status

**The design is not signed off.** Figures are from builds of commit 5dadb44
(layout) and the sign-off run named in each row; earlier figures name their
own commit.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup (SS, 5% OCV, 20 ps) | 678 ps, WNS >= 0 | lane +20.8 ps routed and extracted (sign-off: +26.9 ps); `nnp_desc` -42.9 ps after the tree, -261 ps at global route; top -147.7 ps after the tree, -243.8 ps at global route | [routing](runs/routing-first.rst) |
| hold (FF, 5 ps, A0 margin 12 ps) | WNS >= 0 | lane +13.6 ps routed (sign-off: +13.3 ps); top +2.7 ps at global route | [routing](runs/routing-first.rst) |
| AXI4-Lite clock | 1,356 ps, generated from `clk` | constrained and timed at every stage | [placement](runs/placement-first.rst) |
| scan shift | 100 MHz, 8 chains a level | 8 chains at every level; shift simulation flushes every chain of the three levels at placement (eb8974c) | `make scan-check` |
| max transition | 150 ps data, 90 ps clock | lane: no slew or capacitance miss after the routed repair (sign-off: electrical passes) | [routing](runs/routing-first.rst) |
| port budgets | atom 300, force 340, multicast 240, AXI 610 ps | in the constraints at these values | early sign-off |
| SLVT share | at most 28% of cells | lane 4.8% routed; `nnp_desc` 23.7%, top 8.3% at placement | [placement](runs/placement-first.rst) |
| utilization | 62% lane, 60% `nnp_desc` | 62.3%, 60.0% | floorplan check |
| channels between partitions | at most 12 um | 12 um or less (blocks on the 48 nm grid, rounded down) | floorplan check |
| throughput | 200 cycles an atom at 16 columns | 200 cycles (018ef02); the review finds the arbitration of A4 open | [pair rate](runs/pair-rate.rst) |
| cells | lane 48,000, `nnp_desc` 75,000, top 25,000 | lane 40,093, `nnp_desc` 237,928, top own cells about 20,000 | [routing](runs/routing-first.rst) |
| static IR drop | 2.5% a rail, shared between levels (lane 0.7%) | lane 1.76% VDD, 1.64% VSS at the 64x64 register file (fails) | sign-off |
| hold buffers after the ECO | under 7% of cell area | lane 4.9% at A0; B0 not started | open |
| sign-off | SIGNOFF PASS at every level | lane SIGNOFF FAIL: 25 checks pass, ir and record fail; gatesim failed, and after the reset guard fix (e366155) passes all 18 of its items in a gatesim-only run; `nnp_desc` and the top: no full run | [lane sign-off](runs/signoff-lane.rst) |

Closed:

- The specification, the review table, the reference model, the RTL of every
  unit at full size, and the top-level testbench with coverage of 99.2% of
  lines and 98.3% of branches.
- `nnp_lane` from synthesis through clock tree, routing, repair on extracted
  wires, GDS, LEF and Liberty views at SS, TT and FF. Its final netlist is
  proved equal to the RTL (`make equivalence LEVEL=nnp_lane`).
- Constraints for both modes at every level, scan chains at every level, and
  CI checks on each routed level (route report, equivalence and their failing
  cases).

Open:

- `nnp_desc` is 3.2 times its planned size (A3 in the review). Global routing
  is short of tracks on 790 edges over the whole core, detailed routing leaves
  6,178 violations, and the extractor refuses that layout, so the routed repair
  and the full sign-off cannot run. Its views for the top come from the clock
  tree stage and are estimates, and its GDS from the unfinished route.
- The top misses setup by 244 ps at global route. Its clock reaches the
  partitions' registers through their own trees (about 460 ps into
  `nnp_desc`), and the channel junctions overflow (8,673 tracks at global
  route). Its detailed route and full sign-off are not done (14,533 router violations left).
- Review findings A4 (memory arbitration against the 200-cycle target) and A5
  (an atom beat lost in the first ready cycle after a core reset) are open
  faults of the RTL, with no test yet.
- The B0 ECO, flat timing on final views, the IR split at the top, and the
  release run of `make signoff`.
- RTL freeze is not declared, since A4 and A5 call for RTL changes.
- The Makefile decides a rebuild by file dates, not by content.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,mutants` on the
top and `--only lock,design,bench` on the partitions, the four-state reset check,
the layout flow at full size through placement at every level, the floorplan
check (and its failing case), and `signoff run --early` on each placed level.
`make place LEVEL=nnp_lane` (or `nnp_desc`, `nnp_tile`) runs one level through
placement, and `make all` all three. On this 15-core machine `make ci` takes
about 40 minutes, most of it the mutation check and the placement of
`nnp_desc`.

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
