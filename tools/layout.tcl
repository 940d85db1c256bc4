# TRIALS
# laypnr keeps a copy of the design at begin_trial, and end_trial either keeps what followed or takes
# it back with its wiring and parasitics.
proc trial_open {} {
    begin_trial
}

proc trial_close {keep} {
    if {$keep} {
        end_trial -keep
    } else {
        end_trial -undo
    }
}
