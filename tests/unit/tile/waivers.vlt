`verilator_config
// kit cell models and the partition stand-ins are not linted
lint_off -file "@CELLS@"
lint_off -rule SPECIFYIGN -file "@CELLS@"
lint_off -file "*tests/unit/tile/nnp_desc.sv"
lint_off -file "*tests/unit/tile/nnp_lane.sv"
// address bits 1:0 are ignored by the register map
lint_off -rule UNUSEDSIGNAL -file "*rtl/tile/nnp_tile_regs.sv" -match "*'req_addr'[1:0]*"
// the assertion guard starts from a set value, so a random start state cannot arm it
lint_off -rule PROCASSINIT -file "*rtl/tile/nnp_tile_reset.sv" -match "*'reset_low_cycles'*"
lint_off -rule PROCASSINIT -file "*rtl/tile/nnp_tile_reset.sv" -match "*'checks_armed'*"
