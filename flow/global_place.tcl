source flow/common.tcl
layout_effort $placement_effort
load_stage 4_scan

# PORT REGISTERS
# Each register bit that faces a west-edge port starts in the west strip level with its pin, and stays
# there through global placement, so that the port's budget is spent next to the pin. Detailed
# placement then legalizes it. The registers at the other end of each stream stay free to sit by
# nnp_desc.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set anchored {}
set column 0
foreach {pattern port} $port_registers {
    foreach cell [get_cells $pattern] {
        set name [get_full_name $cell]
        if {![regexp {\[([0-9]+)\]} [lindex [split $name .] end] -> bit]} continue
        set bterm [$block findBTerm "$port\[$bit\]"]
        if {$bterm eq "NULL"} {
            error "no port $port\[$bit\] for $name"
        }
        set pin [$bterm getBBox]
        set inst [sta::sta_to_db_inst $cell]
        set x [expr {round((1.0 + 1.5 * ($column % 6)) * $dbu)}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend anchored $inst
        incr column
    }
}
puts "port registers anchored in the west strip: [llength $anchored]"

# A level may hold other registers beside their pins in the same way.
if {[file exists flow/$level/anchors.tcl]} {
    source flow/$level/anchors.tcl
}

# GLOBAL PLACEMENT
# A level whose wires outgrow its tracks spreads its cells where global routing finds them crowded.
set options [list -timing_driven -density $place_density]
if {$place_routability} {
    lappend options -routability_driven
}
global_placement {*}$options
foreach inst $anchored {
    $inst setPlacementStatus PLACED
}

save_stage 5_gplace
