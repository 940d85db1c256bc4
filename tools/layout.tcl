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

# EFFORT
# The session's effort: high adds to setup repair and places again around new logic.
proc layout_effort {effort} {
    set_effort $effort
}
