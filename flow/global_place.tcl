source flow/common.tcl
load_stage 4_scan

# GLOBAL PLACEMENT
# A level whose wires outgrow its tracks spreads its cells where global routing finds them crowded.
set options [list -timing_driven -density $place_density]
if {$place_routability} {
    lappend options -routability_driven
}
global_placement {*}$options

save_stage 5_gplace
