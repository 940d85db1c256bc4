source flow/common.tcl
set corner $::env(CORNER)

# VIEWS AT ONE CORNER
foreach file [cell_libraries $corner] {
    read_liberty $file
}
foreach file $macro_libs {
    read_liberty $file
}
read_db $build/7_dplace.odb

# The view is written without the ports' driving cells, which would otherwise be counted into every arc.
set source [open constraints/$level.func.sdc]
set lines [split [read $source] \n]
close $source
set sdc [open $build/abstract.sdc w]
puts $sdc [join [lsearch -all -inline -not $lines {set_driving_cell *}] \n]
close $sdc
read_sdc $build/abstract.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner -cell_name $level $build/$level.$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
