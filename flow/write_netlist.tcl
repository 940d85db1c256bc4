source flow/common.tcl
read_libraries
read_db $build/11_repair.odb

# Fillers, decaps and taps carry no logic and have no model for the checks that read this netlist.
write_verilog -remove_cells [concat $fill_cells $tap_cell] $::env(NETLIST)
