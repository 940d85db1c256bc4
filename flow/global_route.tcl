source flow/common.tcl
layout_effort $placement_effort
load_corners 8_cts 1

# LAYERS
# Clock nets stay on clock_min_layer and up, where the wires are wider than on M2 and M3.
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
set_global_routing_layer_adjustment M2 $route_adjustment_m2

# A level may cut capacity in regions of its own.
if {[info exists route_region_script]} {
    source $route_region_script
}

# GLOBAL ROUTE
global_route -congestion_report_file $build/9_groute.congestion.rpt -allow_congestion -verbose

# REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# The repairs moved and added cells, so their nets are routed again.
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/9_groute.congestion.rpt -allow_congestion

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 9_groute
