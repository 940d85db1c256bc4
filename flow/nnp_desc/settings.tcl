# MACROS
set macro_lefs [list $platform/lef/fakeram7_64x256.lef $platform/lef/fakeram7_128x64.lef]
set macro_libs [list $libdir/fakeram7_64x256.lib $libdir/fakeram7_128x64.lib]

# FLOORPLAN
set utilization 0.60
set core_margin 1.08
set macro_halo 1.0
set channel 12.0                       ;# between partitions in the tile
set sram_arrangement corners           ;# rows, spine, corners, stacks or corner_rows
set pair_gap 30.0                      ;# logic between the two pairs of a row
set macro_gap 2.0                      ;# between two SRAMs back to back
set corner_gap 20.0                    ;# logic between the two SRAMs of a corner row
set pin_edge_room 3.0                  ;# blocked strip in front of each SRAM's pins
set band_room 3.0                      ;# blocked margin above and below the atom and force band
set band_depth 10.0                    ;# reach of that area from the west edge

# ROUTING
set min_layer M2
set max_layer M6
# The derivative SRAMs' read registers are drawn 150 to 260 um from their SRAM by the triplet stage and
# the scatter, which read them. On 73eebd1's layout 2,743 of the 3,072 read wires had no repeater, and
# the longest took 430 ps after the SRAM's access.
set max_wire_length 150

# EFFORT
# The setup repair's longer search and the placement again around new logic took the tree's stage from
# -57.9 to -13.9 ps and global route from -78.0 to -44.9 ps, for four more minutes on the tree.
set placement_effort high

# SCAN
set scan_chains 8
set async_inputs {}

# PLACEMENT
set port_registers {}
set place_routability 1
# The target is the level's own utilization rather than 0.70, so the spare room in the rows is spread
# over the whole core instead of being left where the wires do not need it.
set place_density uniform

# ROUTED REPAIR
# The first repair on routed wires resizes about 10,000 cells, and the router mends that many old
# wires more slowly than it routes anew (over 20 minutes against five), so a level route follows above
# 1,000 changed nets, in the B0 ECO too. One round leaves setup 5 to 70 ps short, depending on the
# build. A second round, with the hold-buffer and buffer-chain trims after it, took the layout of
# d28a4dc from -11.5 to -1.3 ps with no router marker, so both rounds run.
set reroute_all_above 1000
set routed_repair_rounds 2
# Each round after the first routes the whole level again, and on the netlist of 3c1b385 the same
# round moved setup by 20 to 40 ps either way between two builds, so a round that loses setup is
# taken back.
set keep_better_rounds 1
# In the B0 ECO a net that still misses 110 ps behind a driver at its largest size goes to M5 and M6.
set b0_upper_layers M5-M6
# The last slew rounds of the routed repair aim at B0's 110 ps. At high effort 871 nets stood between
# 110 and 150 ps, and the B0 ECO's repair of them cost up to 190 ps of setup.
set routed_slew_at_b0 1

# CLOCK TREE
# With the platform's BUFx4 to BUFx12 the tree of 44,000 sinks was 11 levels and 440 to 490 ps deep,
# and 5% OCV on the branches that two neighbouring registers do not share cost the arithmetic paths
# 35 to 47 ps. With the larger buffers as well the tree is 9 levels and 50 ps shallower.
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
