source flow/common.tcl
set corner $::env(CORNER)

# VIEWS AT ONE CORNER
foreach file [cell_libraries $corner] {
    read_liberty $file
}
foreach file $macro_libs {
    read_liberty $file
}
# The views come from the routed database. A partition that has not routed yet can give early views
# from its clock tree stage, with estimated wires.
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "11_repair"}]
read_db $build/$stage.odb
# The B0 stepping's views are written beside the A0 views, as LEVEL.b0.
set view [expr {$stage eq "12_b0" ? "$level.b0" : $level}]

# The view is written without the ports' driving cells, which would otherwise be counted into every arc,
# and without derates and uncertainty, which the top applies to the partition's arcs itself.
set source [open constraints/$level.func.sdc]
set lines [split [read $source] \n]
close $source
foreach command {set_driving_cell set_timing_derate set_clock_uncertainty} {
    set lines [lsearch -all -inline -not $lines "$command *"]
}
set sdc [open $build/abstract.$corner.sdc w]
puts $sdc [join $lines \n]
close $sdc
set ::clock_tree_built 1
read_sdc $build/abstract.$corner.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {$stage in {10_droute 11_repair 12_b0}} {
    extract_routed $build/abstract.$corner.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner -cell_name $level $build/$view.$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$view.lef
}
