source flow/common.tcl
load_corners 10_droute 1
set_thread_count $route_threads
set block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# TIMING ON EXTRACTED WIRES
# The earlier repairs were judged on estimated wires. Each round repairs on the routed design and
# routes the changes. Its setup margin covers the few picoseconds by which sign-off's extraction of the
# final layout reads worse.
proc repair_round {round} {
    global block build fill_cells hold_cells hold_margin max_layer min_layer routed_setup_margin slew_margin

    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
    }

    remove_fillers
    global_route -start_incremental
    # Sign-off checks slew on the scan enable's tree too, which the functional mode holds constant.
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $slew_margin
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $routed_setup_margin
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_cells
    detailed_placement

    # Nets of every new or moved cell lose their wires and are routed again.
    set dirty [dict create]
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
    puts "round $round: nets routed again: [dict size $dirty]"
    global_route -end_incremental -congestion_report_file $build/11_repair.congestion.rpt

    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
        -output_drc $build/11_repair.drc.rpt -droute_end_iter 64 -verbose 1
    extract_routed $build/11_repair.spef
}

# A second round follows only where the first left a miss: rerouted nets can come out longer.
extract_routed $build/10_droute.spef
report_worst_slack -max
report_worst_slack -min
for {set round 1} {$round <= 2} {incr round} {
    repair_round $round
    unset_case_analysis [get_ports scan_en]
    set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set_case_analysis 0 [get_ports scan_en]
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "round %d: setup %.1f ps, hold %.1f ps, slew and capacitance misses %d" $round $setup $hold $misses]
    if {$misses == 0 && $setup >= 0 && $hold >= 0} break
}
report_worst_slack -max
report_worst_slack -min
report_tns
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 [get_ports scan_en]

save_stage 11_repair
