# SETUP KEPT
# Worst setup slack at each corner of the session, and the corners at which a later reading is worse
# than an earlier one by more than the rounding of the reports.
proc setup_by_corner {} {
    set figures [dict create]
    foreach corner $::corners {
        dict set figures $corner [worst_slack -max -corner $corner]
    }
    return $figures
}

proc setup_lost {start end} {
    set lost {}
    dict for {corner first} $start {
        set last [dict get $end $corner]
        puts [format "setup against the A0 database at %s: %.1f ps, then %.1f ps" $corner $first $last]
        if {$last < $first - 0.05} {
            lappend lost $corner
        }
    }
    return $lost
}
