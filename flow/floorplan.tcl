source flow/common.tcl

# DESIGN
read_physical
read_libraries
read_verilog $build/synth.v
link_design $level
read_sdc constraints/$level.func.sdc

# CELL AREA AFTER SCAN
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[dict exists $scan_twins [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr cell_count
}
puts [format "cells %d, area after scan %.1f um2" $cell_count $cell_area]

# OUTLINE AND MACROS
source flow/$level/floorplan.tcl

set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
        [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}
lassign $core_box x0 y0 x1 y1
set free_area [expr {($x1 - $x0) * ($y1 - $y0) - [union_area $keepouts $core_box]}]
puts [format "core %.3f x %.3f um, free %.1f um2, utilization %.1f%%" \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}] $free_area [expr {100.0 * $cell_area / $free_area}]]

set_routing_layers -signal $min_layer-$max_layer
save_stage 1_floorplan
