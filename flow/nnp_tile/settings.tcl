# MACROS
# The partitions come in as the views written from their placed databases.
set macro_lefs [list build/nnp_lane/nnp_lane.lef build/nnp_desc/nnp_desc.lef]
set macro_libs [list build/nnp_lane/nnp_lane.SS.lib build/nnp_desc/nnp_desc.SS.lib]
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeram7_64x256 fakeram7_128x64} {
    lappend macro_libs $libdir/$macro.lib
}

# FLOORPLAN
set strip 12.0                         ;# north and south edges
set west_strip 20.0                    ;# west edge: I/O registers, AXI slave and the pins of every port but the multicast
set channel 12.0                       ;# between partitions
set repeater_column 16.0               ;# open column in the middle of the west channel
set core_margin 0.0
set macro_halo 0.54                     ;# two rows, so rails beside a partition still reach a strap

# ROUTING
set min_layer M2
set max_layer M7

# SCAN
set scan_chains 8
set async_inputs {rst_n axi_rst_n}

# PLACEMENT
# Registers on the west edge's data ports, each with the port whose bit it carries.
set port_registers {
    u_atom_in.in_data* atom_data
    u_force_out.force_data* force_data
    u_force_out.skid_data* force_data
}
set place_routability 0

# CLOCK TREE
# The top's clock runs on M6 and M7, which its crossings leave nearly free, so that congestion at the
# channel junctions does not stretch one branch of the balanced tree.
set clock_min_layer M6
# The AXI clock gate stays beside its enable's pin, where global placement put it.
set held_clock_cells {u_axi_clock_gate.u_icg}
set place_density 0.60

# B0 ECO
# The ECO reads OpenROAD's extraction, as sign-off does, so it repairs to just under B0's 110 ps limit.
# Aiming at 85 ps, as it had to while it read the layout tool's extraction, it changed 2.83% of the
# instances and lost 50 ps of setup.
set b0_repair_transition 105
# A channel net that still misses behind a driver at its largest size runs where the channels have no
# rows for a buffer, between the repeater column and the junctions. It is routed again on M6 and M7,
# where M6 has about 60% of M4's resistance.
set b0_upper_layers M6-M7

# EFFORT
# On nnp_desc's views of 42c912d the top at normal effort read -6.2 ps of setup at sign-off on the
# force_ready ends, whose hold window is narrow; at high effort it read +3.4 ps, with hold +11.0 ps.
set placement_effort high
