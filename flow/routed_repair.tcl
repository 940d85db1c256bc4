source flow/common.tcl
load_corners 10_droute 1
set_thread_count $route_threads
set block [ord::get_db_block]

# TIMING ON EXTRACTED WIRES
# The margins of the earlier repairs were judged on estimated wires, which read hold up to 6 ps better
# than extraction at FF. This round repairs on the routed design and routes the changes.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}

remove_fillers
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement

# Nets of every new or moved cell lose their wires and are routed again.
set dirty {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set dirty [$net getName] $net
        }
    }
}
dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets routed again: [dict size $dirty]"
global_route -end_incremental -congestion_report_file $build/11_repair.congestion.rpt

filler_placement $fill_cells
check_placement -verbose
global_connect
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $build/11_repair.drc.rpt -droute_end_iter 64 -verbose 1

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 11_repair
