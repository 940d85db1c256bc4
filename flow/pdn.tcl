source flow/common.tcl
load_stage 2_pins

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# A row under a placement blockage takes no cells, so it needs no taps either.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set area [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tap_cell} continue
        set box [$inst getBBox]
        if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
            odb::dbInst_destroy $inst
        }
    }
}

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/$level/pdn.tcl
pdngen

save_stage 3_pdn
