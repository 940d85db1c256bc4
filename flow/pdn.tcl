source flow/common.tcl
load_stage 2_pins

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PARTIAL BLOCKAGES AROUND TAPS
# Detailed placement stops on a fixed cell under a partial blockage, so each one is cut into pieces
# between the tap columns that cross it.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {[$blockage isSoft] || $density <= 0 || $density >= 100} continue
    set box [$blockage getBBox]
    set columns {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tap_cell} continue
        set tap [$inst getBBox]
        if {[$tap xMax] <= [$box xMin] || [$tap xMin] >= [$box xMax]} continue
        if {[$tap yMax] <= [$box yMin] || [$tap yMin] >= [$box yMax]} continue
        lappend columns [list [$tap xMin] [$tap xMax]]
    }
    if {$columns eq ""} continue
    set x [$box xMin]
    foreach column [lsort -integer -index 0 $columns] {
        lassign $column low high
        if {$low > $x} {
            [odb::dbBlockage_create $block $x [$box yMin] $low [$box yMax]] setMaxDensity $density
        }
        set x [expr {max($x, $high)}]
    }
    if {$x < [$box xMax]} {
        [odb::dbBlockage_create $block $x [$box yMin] [$box xMax] [$box yMax]] setMaxDensity $density
    }
    odb::dbBlockage_destroy $blockage
}

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/$level/pdn.tcl
pdngen

save_stage 3_pdn
