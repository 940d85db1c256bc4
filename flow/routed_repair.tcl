source flow/common.tcl
source flow/fill.tcl
source flow/hold_ends.tcl
source flow/slew_drivers.tcl
load_corners 10_droute 1
set_thread_count $route_threads
set block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# TIMING ON EXTRACTED WIRES
# The earlier repairs were judged on estimated wires. Each round repairs on the routed design and
# routes the changes. Its setup margin covers the few picoseconds by which sign-off's extraction of the
# final layout reads worse.
proc repair_round {round} {
    global block slew_margin routed_setup_margin hold_cells hold_margin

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
    route_changes $round $before {}
}

# The larger of the rise and fall delays, since the path's worst edge can change once a buffer is gone.
proc buffer_delay_ff {name} {
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set delay 0.0
    foreach edge {-rise_through -fall_through} {
        set path [find_timing_paths -path_delay min -corner FF $edge $output]
        if {$path eq ""} continue
        set arrivals [dict create]
        foreach point [get_property $path points] {
            dict set arrivals [get_property [get_property $point pin] direction] [get_property $point arrival]
            if {[get_full_name [get_property $point pin]] eq [get_full_name $output]} break
        }
        set delay [expr {max($delay, [dict get $arrivals output] - [dict get $arrivals input])}]
    }
    return $delay
}

# Hold repair can leave more delay on a path than hold needs once the wires are final, and at a port
# with its budget spent that delay costs setup. On each path that misses the setup margin, one hold
# buffer is removed where the hold slack through it stays above the hold margin with its delay at FF
# taken off. A path without such a buffer is left to the report.
proc trim_hold_buffers {round} {
    global block hold_margin routed_setup_margin

    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
    }
    set chosen [dict create]
    set nets {}
    foreach end [find_timing_paths -path_delay max -corner SS -slack_max $routed_setup_margin \
            -group_path_count 10000 -endpoint_path_count 1] {
        set arrival_in ""
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {![regexp {^(hold[0-9]+)/(.*)$} [get_full_name $pin] -> name port]} continue
            if {[get_property $pin direction] eq "input"} {
                set arrival_in [get_property $point arrival]
                continue
            }
            if {[dict exists $chosen $name] || $arrival_in eq ""} continue
            set delay [buffer_delay_ff $name]
            if {[get_property $pin slack_min] - $delay >= $hold_margin} {
                dict set chosen $name $delay
                foreach buffer_pin [get_pins -of_objects [get_cells $name]] {
                    lappend nets [get_full_name [get_nets -of_objects $buffer_pin]]
                }
                break
            }
        }
    }
    puts "round $round: hold buffers removed on paths within the setup margin: [dict size $chosen]"
    if {[dict size $chosen] == 0} {
        return 0
    }

    remove_fillers
    global_route -start_incremental
    # remove_buffers with no argument would strip every buffer, so it is only called with names.
    remove_buffers {*}[dict keys $chosen]
    detailed_placement
    # Of the two nets at a removed buffer, the one that is left is routed again.
    set kept {}
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend kept $net
        }
    }
    route_changes $round $before $kept
    return [dict size $chosen]
}

# Each stage's hold repair buffers to the margin on that stage's wires and clock, and none takes back
# what an earlier stage added, so once the wires are final many paths hold far more delay than hold
# needs. A hold buffer whose fanout ends at one endpoint is removed where the endpoint's hold slack
# at FF, less the delay of every buffer removed in front of it, stays above the hold margin.
proc trim_surplus_hold {round} {
    global block hold_margin

    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
    }
    set buffers [dict create]
    set endpoints [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^hold[0-9]+$} $name]} continue
        set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        set ends [get_fanout -from $output -endpoints_only]
        if {[llength $ends] != 1} continue
        set end [get_full_name [lindex $ends 0]]
        dict lappend buffers $end $name
        dict set endpoints $end [lindex $ends 0]
    }

    set chosen {}
    set nets {}
    dict for {end names} $buffers {
        set budget [expr {[get_property [dict get $endpoints $end] slack_min] - $hold_margin}]
        set delays {}
        foreach name $names {
            lappend delays [list $name [buffer_delay_ff $name]]
        }
        foreach entry [lsort -real -decreasing -index 1 $delays] {
            lassign $entry name delay
            if {$delay > $budget} continue
            set budget [expr {$budget - $delay}]
            lappend chosen $name
            foreach buffer_pin [get_pins -of_objects [get_cells $name]] {
                lappend nets [get_full_name [get_nets -of_objects $buffer_pin]]
            }
        }
    }
    puts "round $round: hold buffers beyond the hold margin removed: [llength $chosen] of [llength [concat {*}[dict values $buffers]]] on single endpoints"
    if {[llength $chosen] == 0} {
        return 0
    }

    remove_fillers
    global_route -start_incremental
    remove_buffers {*}$chosen
    detailed_placement
    set kept {}
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend kept $net
        }
    }
    route_changes $round $before $kept
    return [llength $chosen]
}

# Slew and setup repairs on earlier wires can leave buffers in series on nets that routed short, and
# the repair on routed wires only resizes. On each path that misses the setup margin, a buffer that is
# the only load of another buffer, and no stronger than it, is taken out.
proc trim_chained_buffers {round} {
    global block routed_setup_margin

    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
    }
    set chosen [dict create]
    set nets {}
    foreach end [find_timing_paths -path_delay max -corner SS -slack_max $routed_setup_margin \
            -group_path_count 10000 -endpoint_path_count 1] {
        set previous ""
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
                set previous ""
                continue
            }
            set master [get_property $cell ref_name]
            if {![regexp {^BUFx(\d+)} $master -> strength] || [get_property $cell is_macro]} {
                set previous ""
                continue
            }
            set name [get_full_name $cell]
            set input [get_pins -of_objects $cell -filter "direction == input"]
            set net [get_nets -of_objects $input]
            if {$previous ne "" && [llength [get_pins -of_objects $net -filter "direction == input"]] == 1
                    && $strength <= [lindex $previous 1] && ![dict exists $chosen [lindex $previous 0]]} {
                dict set chosen $name 1
                foreach buffer_pin [get_pins -of_objects $cell] {
                    lappend nets [get_full_name [get_nets -of_objects $buffer_pin]]
                }
                set previous ""
                continue
            }
            set previous [list $name $strength]
        }
    }
    puts "round $round: buffers in series removed on paths within the setup margin: [dict size $chosen]"
    if {[dict size $chosen] == 0} {
        return 0
    }

    remove_fillers
    global_route -start_incremental
    remove_buffers {*}[dict keys $chosen]
    detailed_placement
    set kept {}
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend kept $net
        }
    }
    route_changes $round $before $kept
    return [dict size $chosen]
}

proc mend_hold_ends {round ends} {
    global block routed_setup_margin
    puts "round $round: hold ends given a delay cell: [llength $ends]"
    if {[llength $ends] == 0} {
        return 0
    }
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
    }
    remove_fillers
    global_route -start_incremental
    set count 0
    set small 0
    foreach end $ends {
        lassign $end pin cell
        insert_buffer -load_pins [list $pin] -buffer_cell $cell \
            -buffer_name hold_end_${round}_$count -net_name hold_end_net_${round}_$count
        incr count
        if {$cell eq "HB1xp67_ASAP7_75t_L"} {
            incr small
        }
    }
    # A delay cell takes 40 to 90 ps at SS, more than the room asked for, so one that leaves its end's
    # setup short of the margin comes out again (on the top it had taken force_ready's paths to -44 ps).
    # The router appends a number to each name, so the cells are found as the drivers of the ends.
    set costly {}
    foreach end $ends {
        set pin [get_pins [lindex $end 0]]
        set setup [find_timing_paths -path_delay max -corner SS -to $pin]
        if {$setup eq "" || [get_property $setup slack] >= $routed_setup_margin} continue
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set cell [get_full_name [get_cells -of_objects $driver]]
        if {[string match hold_end_${round}_* $cell]} {
            lappend costly $cell
        }
    }
    if {[llength $costly] > 0} {
        puts "round $round: delay cells that left setup short, taken out: [llength $costly]"
        remove_buffers {*}$costly
    }
    if {$small > 0} {
        repair_timing -setup -setup_margin $routed_setup_margin
    }
    detailed_placement
    route_changes $round $before {}
    return [expr {$count - [llength $costly]}]
}

# Nets of every new or moved cell, and the nets named, lose their wires and are routed again.
proc route_changes {round before nets {reroute_all 1}} {
    global block build fill_cells max_layer min_layer
    set dirty [dict create]
    foreach net $nets {
        dict set dirty [$net getName] $net
    }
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
    # Where a round changes most of a level, the router mends its old wires more slowly than it routes
    # anew, so every signal net is then routed again from a new global route.
    if {$reroute_all && [info exists ::reroute_all_above] && [dict size $dirty] > $::reroute_all_above} {
        puts "round $round: nets changed: [dict size $dirty], every signal net routed again"
        global_route -end_incremental
        foreach net [$block getNets] {
            if {[$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -congestion_report_file $build/11_repair.congestion.rpt -allow_congestion
    } else {
        puts "round $round: nets routed again: [dict size $dirty]"
        global_route -end_incremental -congestion_report_file $build/11_repair.congestion.rpt
    }

    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
        -output_drc $build/11_repair.drc.rpt -droute_end_iter 64 -verbose 1
    extract_routed $build/11_repair.spef
}

# ROUTE WITH MARKERS
# A route that the router left with markers is extracted with its faults and saved as it is, for its
# views and sign-off. It gets no repair, because each round routes the changes again with the whole
# level's markers, and its figures would rest on faulty wires.
set markers [marker_count $build/10_droute.drc.rpt]
if {$markers > 0} {
    puts "route with $markers markers: extracted with its faults, not repaired"
    extract_routed $build/11_repair.spef 1
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    unset_case_analysis [get_ports scan_en]
    report_check_types -max_slew -max_capacitance -violators
    set_case_analysis 0 [get_ports scan_en]
    drt::check_drc -output_file $build/11_repair.drc.rpt
    save_stage 11_repair
    exit
}

# A second round follows only where the first left a miss: rerouted nets can come out longer.
extract_routed $build/10_droute.spef
report_worst_slack -max
report_worst_slack -min
proc report_round {round} {
    unset_case_analysis [get_ports scan_en]
    set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set_case_analysis 0 [get_ports scan_en]
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "round %d: setup %.1f ps, hold %.1f ps, slew and capacitance misses %d" $round $setup $hold $misses]
    return [expr {$misses == 0 && $setup >= 0 && $hold >= 0}]
}
# A level may take back a round after the first that leaves setup at SS worse, since each such round
# routes again and can draw worse than it mends. A round taken back returns 0, which ends its loop.
proc kept_if_no_worse {round command} {
    if {![info exists ::keep_better_rounds] || !$::keep_better_rounds} {
        return [uplevel 1 $command]
    }
    set before [worst_slack -max -corner SS]
    trial_open
    set result [uplevel 1 $command]
    set after [worst_slack -max -corner SS]
    if {$after >= $before} {
        trial_close 1
        return $result
    }
    puts [format "round %d: setup %.1f ps, worse than %.1f ps before it, taken back" $round $after $before]
    trial_close 0
    return 0
}

# A level may stop after its first round.
set last_round [expr {[info exists routed_repair_rounds] ? $routed_repair_rounds : 12}]
for {set round 1} {$round <= 2} {incr round} {
    if {$round == 1} {
        repair_round $round
    } else {
        kept_if_no_worse $round [list repair_round $round]
    }
    if {[report_round $round] || $round >= $last_round} break
}
if {$last_round > 1} {
    if {$trim_surplus_hold} {
        kept_if_no_worse 3 {trim_surplus_hold 3}
        report_round 3
    }

    # Rounds of hold buffer trimming follow while setup is still within its margin.
    for {set round 4} {$round <= 5} {incr round} {
        if {[worst_slack -max -corner SS] >= $routed_setup_margin || ![kept_if_no_worse $round [list trim_hold_buffers $round]]} break
        report_round $round
    }
    for {set round 6} {$round <= 7} {incr round} {
        if {[worst_slack -max -corner SS] >= $routed_setup_margin || ![kept_if_no_worse $round [list trim_chained_buffers $round]]} break
        report_round $round
    }
    # Nets routed again after the trims can come out longer, so a miss they leave gets one more repair.
    if {![report_round 7]} {
        kept_if_no_worse 7 {repair_round 7}
        report_round 7
    }

    for {set round 8} {$round <= 10} {incr round} {
        if {[worst_slack -min -corner FF] >= 0 || ![mend_hold_ends $round [setup_room [hold_short_ends 0]]]} break
        report_round $round
    }
}

# SLEW
# The rounds above route their changes again, and a net can come out longer than the repair saw it.
# The driver of each net still over its limit takes the next size up, and one at its largest size
# gets a buffer. Clock nets are left to the report, since a new size there moves the tree's skew.
# A size is one step, and on nnp_desc a BUFx5 behind a detour was still short after two rounds.
# A level may have the rounds aim at B0's limit, so that its B0 ECO finds few nets to mend.
set aim_at_b0 [expr {[info exists routed_slew_at_b0] && $routed_slew_at_b0}]
set slew_changed 0
for {set round 11} {$round <= 14} {incr round} {
    set drivers {}
    if {$aim_at_b0} {
        read_sdc constraints/b0.sdc
    }
    set over [slew_drivers]
    if {$aim_at_b0} {
        read_mode_constraints func
    }
    foreach name $over {
        set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        if {[[$block findNet [get_full_name [get_nets -of_objects $output]]] getSigType] eq "CLOCK"} continue
        lappend drivers $name
    }
    puts "round $round: drivers of nets over the transition limit: [llength $drivers]"
    if {[llength $drivers] == 0} break
    set slew_changed 1
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
    }
    remove_fillers
    global_route -start_incremental
    set largest 0
    set resized_insts {}
    foreach name $drivers {
        set cell [[[$block findInst $name] getMaster] getName]
        set bigger [next_size $cell]
        if {$bigger eq ""} {
            incr largest
            continue
        }
        puts "round $round: $name $cell -> $bigger"
        replace_cell $name $bigger
        lappend resized_insts [$block findInst $name]
    }
    # With a margin, repair_design also buffers nets that meet the limit, and on nnp_desc that took
    # 16 ps of setup in one round, so it aims at the limit itself here.
    if {$largest > 0} {
        unset_case_analysis [get_ports scan_en]
        repair_design -slew_margin 0
        set_case_analysis 0 [get_ports scan_en]
    }
    # Only new and resized cells move in legalization, and their nets are routed again from the
    # wires that are left, so that the rest of the route keeps the timing it has.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || $inst in $resized_insts} continue
        if {![dict exists $before [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set resized {}
    foreach name $drivers {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend resized $net
            }
        }
    }
    route_changes $round $before $resized 0
    report_round $round
}

# A larger driver speeds up the short paths through it too, so an end that the slew rounds left under
# the hold margin gets a delay cell at its own pin where its setup has room.
if {$slew_changed && [worst_slack -min -corner FF] < $hold_margin} {
    mend_hold_ends 15 [setup_room [hold_short_ends $hold_margin]]
    report_round 15
}

# HOLD IN SCAN SHIFT
# Shift hold is left the same margin as functional hold, so that B0's larger uncertainty finds the
# same room in both modes.
if {[file exists constraints/$level.shift.sdc]} {
    for {set round 16} {$round <= 17} {incr round} {
        read_mode_constraints shift
        set shift_hold [worst_slack -min -corner FF]
        puts [format "round %d: shift hold %.1f ps" $round $shift_hold]
        set ends [hold_short_ends $hold_margin]
        read_mode_constraints func
        if {$shift_hold >= $hold_margin || ![mend_hold_ends $round [setup_room $ends]]} break
    }
    read_mode_constraints shift
    puts [format "shift hold %.1f ps" [worst_slack -min -corner FF]]
    read_mode_constraints func
    report_round 17
}

fill_strips
report_worst_slack -max
report_worst_slack -min
report_tns
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 [get_ports scan_en]

save_stage 11_repair
