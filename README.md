# Poinsettia-NNP tile

Poinsettia-NNP is the neural-network potential tile of a molecular-dynamics
accelerator, in ASAP7 at 1.475 GHz (678 ps at SS, 0.63 V, 100 C). A tile takes
one center atom with up to 32 neighbors and returns the atom's energy and a force
for every pair. A descriptor partition (`nnp_desc`) computes 48 radial and 16
angular symmetry functions and their derivatives, four network lanes
(`nnp_lane`) run a 64-48-48-1 BF16 network forward and backward, and the force
scatter turns the descriptor gradients into forces. The top (`nnp_tile`) holds
the I/O registers, the AXI4-Lite register block and the multicast stages.

![The tile after placement](doc/images/nnp_tile.png)

The specification is in [doc/](doc/): `specification.rst`, `interface.rst`
(ports and registers), `numerics.rst` (the exact arithmetic), `floorplan.rst`,
`integration.rst`, `model.rst` and `design_review.rst`. Runs are recorded in
[runs/](runs/).

## Status

Figures are from the commits that each row names, and from aedde27 where none
is named. **The design is not signed off.** Every level is synthesized and placed at full size with scan
chains; clock trees, routing, GDS and the full sign-off run are not done yet.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at placement (SS, 5% OCV, 20 ps) | 678 ps, WNS >= 0 | lane +37.9 ps (aedde27), `nnp_desc` +0.9 ps (0b5f930), top -15.3 ps (c44608f) | [placement](runs/placement-first.rst) |
| AXI4-Lite clock | 1,356 ps, generated from `clk` | constrained, timed at placement | [placement](runs/placement-first.rst) |
| scan shift | 100 MHz, 8 chains a level | constrained; 8 chains stitched at every level; no shift simulation yet | [placement](runs/placement-first.rst) |
| hold uncertainty | 5 ps (10 ps after the ECO) | in the constraints; hold not repaired (no clock tree) | open |
| max transition | 150 ps data, 90 ps clock | set in the constraints; slew not yet repaired to sign-off | open |
| port budgets | atom 300, force 340, multicast 240, AXI 610 ps | in the constraints at these values | [early sign-off](runs/placement-first.rst) |
| SLVT share | at most 28% of cells | lane 2.5%, `nnp_desc` 23.7%, top 8.3% | [placement](runs/placement-first.rst) |
| utilization | 62% lane, 60% `nnp_desc` | 62.3%, 60.0% | [placement](runs/placement-first.rst) |
| channels between partitions | at most 12 um | 12 um | floorplan check |
| throughput | 200 cycles an atom at 16 columns | 200 cycles at 16 columns (0b5f930), exactly at the limit | [throughput](runs/throughput.rst) |
| cells | lane 48,000, `nnp_desc` 75,000, top 25,000 | lane 40,304, `nnp_desc` 253,019 (0b5f930), top 7,825 | [synthesis](runs/synthesis-first.rst) |
| static IR drop | 2.5% a rail | not run | open |
| hold buffers after the ECO | under 7% of cell area | not run | open |
| sign-off | SIGNOFF PASS at every level | lock, design and bench pass at every level; mutants 29 of 30 and 19 of 20 (c156a5d); coverage 99.0% of lines and 98.3% of branches; early runs pass on the placed levels; the rest not run | [mutants](runs/mutants.rst) |

Closed: the specification and the review table, the reference model, the RTL of
every unit at full size, the top-level testbench (eight runs, all passing),
constraints for both modes at every level, and placement of every level on a
designed floorplan.

Open:

- `nnp_desc` is 3.4 times its planned size and above the size bar of its
  sign-off limits (listed in `signoff/pending`). It fits this machine's sign-off
  only up to about 110,000 cells a level, so the full sign-off of `nnp_desc`
  needs the area work first.
- The top misses 678 ps at placement by 15.3 ps on the weight-write bus to the
  far lane, and the tile is 1.64:1 instead of near 1.4:1 because `nnp_desc` is
  wide.
- Clock trees, hold repair, routing, GDS, the partitions' final views, the full
  sign-off and the B0 ECO.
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
