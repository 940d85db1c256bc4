source flow/common.tcl
read_libraries
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "11_repair"}]
read_db $build/$stage.odb

# Fillers, decaps and taps carry no logic and have no model for the checks that read this netlist.
write_verilog -remove_cells [concat $fill_cells $tap_cell] $::env(NETLIST)
