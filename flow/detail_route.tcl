source flow/common.tcl
load_corners 9_groute 1
set_thread_count $route_threads

# FILL
# Fillers and decaps go in ahead of the router, so that it sees their metal.
filler_placement $fill_cells
check_placement -verbose
global_connect

# DETAILED ROUTE
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
# A level may cut capacity in regions of its own.
if {[info exists route_region_script]} {
    source $route_region_script
}
global_route -congestion_report_file $build/10_droute.congestion.rpt -allow_congestion
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $build/10_droute.drc.rpt -droute_end_iter 64 -verbose 1

# LAST MARKERS
# Where the router stops with markers left, a local search on them mends some (462 to 388 on
# nnp_desc). A second router call from the routed wires left more (677). A clean route is left as it is.
if {[marker_count $build/10_droute.drc.rpt] > 0} {
    puts "markers left after finish_route: [finish_route]"
    drt::check_drc -output_file $build/10_droute.drc.rpt
}

# A few markers left at one spot are mended by routing their nets again from scratch. With hundreds
# left, as on nnp_desc, the cause is congestion, and the router is not called again.
set block [ord::get_db_block]
set markers [marker_count $build/10_droute.drc.rpt]
if {$markers > 0 && $markers <= 20} {
    set source [open $build/10_droute.drc.rpt]
    set names [lsort -unique [regexp -all -inline -line {net:\S+} [read $source]]]
    close $source
    set nets {}
    foreach name $names {
        set net [$block findNet [string range $name 4 end]]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets $net
        }
    }
    puts "markers: $markers, nets routed again: [llength $nets]"
    global_route -start_incremental
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $build/10_droute.congestion.rpt
    detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
        -output_drc $build/10_droute.drc.rpt -droute_end_iter 64 -verbose 1
}

save_stage 10_droute
