`verilator_config

// Products keep only the bits that the numerics use after a shift or within a known range
lint_off -rule UNUSEDSIGNAL -file "*/nnp_desc_triplet_power.sv" -match "*not used: '*'[29,13:0]"
lint_off -rule UNUSEDSIGNAL -file "*/nnp_desc_triplet_function.sv" -match "*Bits of signal are not used*"
lint_off -rule UNUSEDSIGNAL -file "*/nnp_desc_triplet_math.sv" -match "*Bits of signal are not used*"

// The zeta = 1 function needs no slope multiplier
lint_off -rule UNUSEDSIGNAL -file "*/nnp_desc_triplet_function.sv" -match "*Signal is not used: 'power_slope'*"

// Row comparison looks at the slot and the k row only
lint_off -rule UNUSEDSIGNAL -file "*/nnp_desc_triplet.sv" -match "*Bits of function variable are not used*"
