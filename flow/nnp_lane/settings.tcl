# MACROS
set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_64x64.lef]
set macro_libs [list $libdir/fakeram_256x128.lib $libdir/fakeregfile_64x64.lib]

# FLOORPLAN
set utilization 0.62
set lane_height 188.0                  ;# die height, set by the tile's aspect ratio
set core_margin 1.08
set macro_halo 1.0
set pin_channel 7.0                    ;# between two SRAM columns whose pins face each other
set macro_gap 0.54                     ;# between two SRAM columns back to back

# ROUTING
set min_layer M2
set max_layer M6

# SCAN
set scan_chains 8
set async_inputs {}

# PLACEMENT
set port_registers {}
set place_routability 0
set place_density 0.70
