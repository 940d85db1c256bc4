# gatesyn tools/synth.tcl LEVEL SDC OUTDIR LIBS BLACKBOXES FILES..
lassign $argv level sdc outdir libraries blackboxes
set sources [lrange $argv 5 end]
set threads [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]

# LIBRARIES
# The first file sets the units, so the standard cells come first and the macros last.
foreach library $libraries {
    read_liberty $library
}
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R
    DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* SDF* ICG*
}

# DESIGN
set options [list -top $level]
foreach box $blackboxes {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$sources

# Registers pair by name with the RTL and keep their polarity, for the equivalence and scan checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Register queues such as the triplet stage's hold up to 8,192 bits; every SRAM is a macro.
set_memory_limit 8192
set_thread_count $threads

# SLVT is held to a share of the cells by pricing its leakage.
set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]

read_sdc -read_dir /opt/signoff $sdc
# A level may be synthesized against a larger setup uncertainty than it signs off with, as a margin
# for its layout.
if {[info exists env(SYNTH_SETUP_UNCERTAINTY)] && $env(SYNTH_SETUP_UNCERTAINTY) ne ""} {
    set_clock_uncertainty -setup $env(SYNTH_SETUP_UNCERTAINTY) [all_clocks]
}

# BUILD
# A level may ask for more effort than medium where its arithmetic has no margin at the clock.
set effort [expr {[info exists env(SYNTH_EFFORT)] && $env(SYNTH_EFFORT) ne "" ? $env(SYNTH_EFFORT) : "medium"}]
synthesize -effort $effort
report_results
report_checks -path_count 5 > $outdir/synth_paths.rpt
report_cell_usage > $outdir/synth_cells.rpt
write_netlist $outdir/synth.v
