lassign $argv stages
set argv [lrange $argv 1 end]

# The synthesis script runs as it is, and only its synthesize call also writes the stages, which
# leaves the netlist unchanged.
rename synthesize synthesize_netlist
proc synthesize {args} {
    synthesize_netlist {*}$args -stages $::stages
}
source [file join [file dirname [info script]] .. synth.tcl]
