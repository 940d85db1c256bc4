# MACROS
set macro_lefs [list $platform/lef/fakeram7_64x256.lef $platform/lef/fakeram7_128x64.lef]
set macro_libs [list $libdir/fakeram7_64x256.lib $libdir/fakeram7_128x64.lib]

# FLOORPLAN
set utilization 0.60
set core_margin 1.08
set macro_halo 1.0
set channel 12.0                       ;# between partitions in the tile

# ROUTING
set min_layer M2
set max_layer M6

# SCAN
set scan_chains 8
set async_inputs {}

# PLACEMENT
set port_registers {}
set place_routability 1
set place_density 0.70
