source flow/common.tcl
load_stage 4_scan

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

save_stage 5_gplace
