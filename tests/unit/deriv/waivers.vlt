`verilator_config
// the assertion guards start from a set value, so a random start state cannot arm them
lint_off -rule PROCASSINIT -file "*rtl/desc/*" -match "*'reset_low_cycles'*"
lint_off -rule PROCASSINIT -file "*rtl/desc/*" -match "*'checks_armed'*"
