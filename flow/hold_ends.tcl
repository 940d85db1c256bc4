# Hold repair can leave an end short when the paths it shares with other ends have no setup to give
# (a stream port's ready, 15 ps short at FF). Such an end gets one delay cell at its own pin where its
# setup slack allows, in rounds of its own.

# Register pins whose hold slack at FF is under the target, under the constraints in force.
proc hold_short_ends {target} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -corner FF -slack_max $target -group_path_count 1000 \
            -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
        # An output port (the top's multicast outputs) has no cell pin to take a delay cell.
        if {[string first / [get_full_name $pin]] < 0} continue
        lappend ends [get_full_name $pin]
    }
    return $ends
}

# The ends whose functional setup at SS leaves room for a delay cell, under the functional constraints,
# each with its cell.
proc setup_room {ends} {
    global routed_setup_margin hold_margin
    set chosen {}
    foreach pin $ends {
        set setup [find_timing_paths -path_delay max -corner SS -to [get_pins $pin]]
        set slack [expr {$setup eq "" ? 1e6 : [get_property $setup slack]}]
        if {$slack >= $routed_setup_margin + 3 * $hold_margin} {
            lappend chosen [list $pin HB2xp67_ASAP7_75t_L]
        }
    }
    return $chosen
}

# MODES
# One mode's constraints in place of the other's, with a stepping's own files after them. Shift mode
# has no generated clock, so those are removed before its constraints are read. Shift mode takes the
# port budgets from the mean arrival of the ungated clock, and the AXI registers behind their clock gate
# read short at FF there.
proc read_mode_constraints {mode {extra {}}} {
    global level
    if {$mode eq "shift"} {
        foreach clock [all_clocks] {
            if {[get_property $clock is_generated]} {
                delete_generated_clock $clock
            }
        }
    }
    read_sdc constraints/$level.$mode.sdc
    foreach file $extra {
        read_sdc $file
    }
    set_propagated_clock [all_clocks]
}
