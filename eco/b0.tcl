source flow/common.tcl
source flow/hold_ends.tcl
source flow/slew_drivers.tcl
source eco/setup_kept.tcl
# A top's B0 is timed with its partitions' B0 views where they have them.
set macro_libs [lmap file $macro_libs {
    set b0 [regsub {\.SS\.lib$} $file .b0.SS.lib]
    expr {$b0 ne $file && [file exists $b0] ? $b0 : $file}
}]
load_corners 11_repair 1
# A level may repair to a transition a little below B0's limit, as a margin for the rerouted nets.
proc read_b0_constraints {} {
    read_sdc constraints/b0.sdc
    set_max_transition $::b0_repair_transition [current_design]
}
read_b0_constraints

# Sign-off times shift mode with B0's figures too. Its hold is read with them and the functional
# constraints are put back.
proc shift_hold {} {
    read_mode_constraints shift constraints/b0.sdc
    set hold [worst_slack -min -corner FF]
    read_mode_constraints func
    read_b0_constraints
    return $hold
}

# Each extraction reads the level's constraints again for the port budgets, so B0's follow them.
rename extract_routed extract_routed_a0
proc extract_routed {spef {faults 0}} {
    extract_routed_a0 $spef $faults
    read_b0_constraints
}
set_thread_count $route_threads
set block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# START
# Every instance with its cell and place, so that the change can be counted against the 3% allowed.
# Fill and taps are left out of both sides of the count.
set physical [concat $fill_cells $tap_cell]
set start [dict create]
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {$cell in $physical} continue
    dict set start [$inst getName] [list $cell [$inst getLocation]]
}
# A route that the router left with markers is extracted with its faults, and gets one round, since
# each round routes the whole level's markers again.
set faults [expr {[marker_count $build/11_repair.drc.rpt] > 0}]
set rounds [expr {$faults ? 1 : 4}]
extract_routed $build/12_b0.start.spef $faults

# Setup at each corner that the ECO times, which it must keep.
set start_setup [setup_by_corner]

# Sign-off checks slew on the scan enable's tree too, which the functional mode holds constant, so
# each count and repair of slew sets it free.
unset_case_analysis [get_ports scan_en]
puts [format "start: setup %.1f ps, hold %.1f ps at B0, slew misses %d" \
    [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count]]
set_case_analysis 0 [get_ports scan_en]
puts [format "start: shift hold %.1f ps at B0" [shift_hold]]
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -violators
set_case_analysis 0 [get_ports scan_en]

# FROZEN
# The clock tree, the macros and the pins stay as A0 built them.
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        set_dont_touch [get_nets [$net getName]]
    }
}
# The hold repair makes room for its cells by moving others, dont_touch or not (on nnp_desc it moved
# a clock buffer by one site), so the frozen cells are also fixed in place until the end.
set frozen_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match "clkbuf_*" [$inst getName]] || [string match "clkload*" [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend frozen_cells $inst
        }
    }
}

# REPAIR
# Each net above B0's transition limit gets a stronger driver of the same kind, which takes no new
# cell and no wire. Inserted buffers, as repair_design gives them, lost up to 50 ps of setup on the
# lane's column paths that these nets lie on. Hold is repaired at the fast corner with B0's
# uncertainty only where it is short of a small margin, since the repair also pads paths that meet
# hold, and every instance that it reaches counts against the 3%. Rerouted nets can come out
# longer, so a round follows while a miss is left.
set b0_hold_margin 3
set start_worst [worst_slack -max]

proc eco_round {round} {
    global block build fill_cells hold_cells max_layer min_layer start b0_hold_margin trim_surplus_hold b0_upper_layers

    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    remove_fillers
    global_route -start_incremental
    set largest {}
    foreach name [slew_drivers] {
        set inst [$block findInst $name]
        set cell [[$inst getMaster] getName]
        # The clock tree is frozen: a clock net over its limit is left to the report.
        if {[$inst isDoNotTouch]} {
            puts "round $round: $name ($cell) is frozen"
            continue
        }
        set bigger [next_size $cell]
        # Scan flops are barred from the repairs' own choices, but one that drives a net over the limit
        # may take the next scan flop that the platform pairs with a plain flop.
        set flops [dict values $::scan_twins]
        if {$bigger eq "" && $cell in $flops && [regexp {^(.*)x(\d+)(_ASAP7_75t_.*)$} $cell -> kind drive suffix]} {
            set next "${kind}x[expr {$drive + 1}]$suffix"
            if {$next in $flops} {
                set bigger $next
            }
        }
        if {$bigger eq ""} {
            puts "round $round: $name ($cell) has no stronger size"
            lappend largest $name
            continue
        }
        puts "round $round: $name $cell -> $bigger"
        replace_cell $name $bigger
    }

    # A driver at its largest size, or a delay cell, gets a buffer from repair_design. A buffer that it
    # puts on a path now slower than the level's worst at the start comes out again, since the ECO may
    # not lose setup; the net keeps its slew miss, which the report lists.
    if {[llength $largest] > 0} {
        unset_case_analysis [get_ports scan_en]
        repair_design -slew_margin 0
        set_case_analysis 0 [get_ports scan_en]
        global start_worst
        set costly {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $before $name]} continue
            foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
                set slack [get_property $pin slack_max]
                if {[string is double -strict $slack] && $slack < $start_worst} {
                    lappend costly $name
                }
            }
        }
        if {[llength $costly] > 0} {
            puts "round $round: buffers of repair_design that cost setup, taken out: [llength $costly]"
            remove_buffers {*}$costly
        }
    }

    # A level with upper layers for them routes there each net that still misses behind a driver at its
    # largest size.
    set upper [dict create]
    if {$b0_upper_layers ne ""} {
        set still [slew_drivers]
        foreach name $largest {
            if {$name ni $still} continue
            set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
            set net [get_nets -of_objects $output]
            set_net_routing -layers $b0_upper_layers $net
            dict set upper [get_full_name $net] [$block findNet [get_full_name $net]]
        }
        puts "round $round: nets routed on $b0_upper_layers: [dict size $upper]"
    }
    if {[worst_slack -min] < $b0_hold_margin} {
        unset_dont_use $hold_cells
        # Where A0's surplus hold delay was trimmed, many ends sit at the A0 margin, and padding every
        # end near the margin would undo that: only the ends that miss get buffers.
        if {$trim_surplus_hold} {
            repair_timing -hold -hold_margin $b0_hold_margin -hold_missed_only
        } else {
            repair_timing -hold -hold_margin $b0_hold_margin
        }
        set_dont_use $hold_cells

        # An end that the repair leaves short, because the paths it shares have no setup to give, gets
        # the smallest delay cell at its own pin where its own setup has some room, and setup repair
        # then sizes up that end's slow path to win the delay back (the top's force_ready end: hold
        # -3.2 ps, setup +16.2 ps).
        set count 0
        foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
            set setup [find_timing_paths -path_delay max -to $pin]
            if {$setup ne "" && [get_property $setup slack] < $::routed_setup_margin} continue
            insert_buffer -load_pins [list [get_full_name $pin]] -buffer_cell HB1xp67_ASAP7_75t_L \
                -buffer_name b0_hold_end_${round}_$count -net_name b0_hold_end_net_${round}_$count
            incr count
        }
        puts "round $round: hold ends given a delay cell: $count"
        # The setup repair that follows is kept only where setup at no corner ends worse. On the top it
        # sized the force_ready tree for SS and took 1.6 ps at FF from another end.
        if {$count > 0} {
            set before [setup_by_corner]
            trial_open
            repair_timing -setup -setup_margin $::routed_setup_margin
            set worse {}
            dict for {corner slack} [setup_by_corner] {
                if {$slack < [dict get $before $corner] - 0.05} {
                    lappend worse $corner
                }
            }
            trial_close [expr {[llength $worse] == 0}]
            puts "round $round: setup repair after the delay cells [expr {[llength $worse] ? "taken back" : "kept"}]"
        }
    }

    # Shift mode's ends short of the margin at B0 get a delay cell at their own pin where functional
    # setup has room for it.
    read_mode_constraints shift constraints/b0.sdc
    set shift_ends [hold_short_ends $b0_hold_margin]
    read_mode_constraints func
    read_b0_constraints
    set count 0
    foreach end [setup_room $shift_ends] {
        lassign $end pin cell
        insert_buffer -load_pins [list $pin] -buffer_cell $cell \
            -buffer_name b0_shift_end_${round}_$count -net_name b0_shift_end_net_${round}_$count
        incr count
    }
    puts "round $round: shift hold ends given a delay cell: $count of [llength $shift_ends]"

    # Only new and resized cells move in legalization.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Nets of every new, resized or moved cell lose their wires and are routed again.
    set dirty $upper
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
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
    # A level whose router mends scattered old wires more slowly than it routes anew routes every signal
    # net again above its count of changed nets, as in the routed repair.
    if {[info exists ::reroute_all_above] && [dict size $dirty] > $::reroute_all_above} {
        puts "round $round: nets changed: [dict size $dirty], every signal net routed again"
        global_route -end_incremental
        foreach net [$block getNets] {
            if {[$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -congestion_report_file $build/12_b0.congestion.rpt -allow_congestion
    } else {
        puts "round $round: nets routed again: [dict size $dirty]"
        global_route -end_incremental -congestion_report_file $build/12_b0.congestion.rpt
    }
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
        -output_drc $build/12_b0.drc.rpt -droute_end_iter 64 -verbose 1
    if {[marker_count $build/12_b0.drc.rpt] > 0} {
        puts "round $round: markers left after finish_route: [finish_route]"
        drt::check_drc -output_file $build/12_b0.drc.rpt
    }
    global faults
    extract_routed $build/12_b0.spef $faults
}

for {set round 1} {$round <= $rounds} {incr round} {
    eco_round $round
    unset_case_analysis [get_ports scan_en]
    set misses [sta::max_slew_violation_count]
    set_case_analysis 0 [get_ports scan_en]
    set shift [shift_hold]
    puts [format "round %d: setup %.1f ps, hold %.1f ps, shift hold %.1f ps, slew misses %d" $round [worst_slack -max] \
        [worst_slack -min] $shift $misses]
    if {$misses == 0 && [worst_slack -min] >= 0 && $shift >= 0} break
}

# CHANGED INSTANCES
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    if {$cell in $physical} continue
    if {![dict exists $start $name]} {
        incr added
        continue
    }
    lassign [dict get $start $name] old_cell old_location
    if {$old_cell ne $cell} {
        incr resized
    } elseif {$old_location ne [$inst getLocation]} {
        incr moved
    }
}
set changed [expr {$added + $resized + $moved}]
set share [expr {100.0 * $changed / [dict size $start]}]
puts [format "changed instances: %d added, %d resized, %d moved, %d of %d (%.2f%%)" \
    $added $resized $moved $changed [dict size $start] $share]

# RESULT
extract_routed $build/12_b0.spef $faults
unset_case_analysis [get_ports scan_en]
set misses [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports scan_en]
puts [format "b0: setup %.1f ps, hold %.1f ps, shift hold %.1f ps, slew misses %d, changed %.2f%% of instances" \
    [worst_slack -max] [worst_slack -min] [shift_hold] $misses $share]
report_worst_slack -max
report_worst_slack -min
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -corner SS -group_path_count 3 -format end
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1
set lost [setup_lost $start_setup [setup_by_corner]]
if {$share > 3.0} {
    error "the ECO changed $changed instances, more than 3% of [dict size $start]"
}
if {[llength $lost] > 0} {
    error "the ECO lost setup against the A0 database at [join $lost {, }]"
}
foreach inst $frozen_cells {
    $inst setPlacementStatus PLACED
}
save_stage 12_b0
