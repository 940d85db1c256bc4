# CLOCK
create_clock -name clk -period 678 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# MODE
# Functional mode: the scan enable is held low, so no flop shifts.
set_case_analysis 0 [get_ports scan_en]

# DESIGN RULES
set_max_transition 150 [current_design]
set_max_transition -clock_path 90 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 6 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# descriptor out, gradient in (lanes)
set lane_inputs {}
set lane_outputs {}
foreach lane {0 1 2 3} {
    lappend lane_outputs desc${lane}_valid desc${lane}_data[*] desc${lane}_element[*] grad${lane}_ready
    lappend lane_inputs desc${lane}_ready grad${lane}_valid grad${lane}_data[*] grad${lane}_last
}
set_input_delay {*}$outside -max 400 [get_ports $lane_inputs]
set_input_delay {*}$outside -min 0 [get_ports $lane_inputs]
set_output_delay {*}$outside -max 400 [get_ports $lane_outputs]
set_output_delay {*}$outside -min 0 [get_ports $lane_outputs]

# atom in, force out (top)
set_input_delay {*}$outside -max 400 [get_ports {atom_valid atom_first atom_data[*] force_ready}]
set_input_delay {*}$outside -min 0 [get_ports {atom_valid atom_first atom_data[*] force_ready}]
set_output_delay {*}$outside -max 400 [get_ports {atom_ready force_valid force_first force_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {atom_ready force_valid force_first force_data[*]}]

# parameters, status and reset (top)
set_input_delay {*}$outside -max 400 [get_ports {par_wr_valid par_addr[*] par_wr_data[*] rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {par_wr_valid par_addr[*] par_wr_data[*] rst_n}]
set_output_delay {*}$outside -max 400 [get_ports {par_rd_data[*] idle}]
set_output_delay {*}$outside -min 0 [get_ports {par_rd_data[*] idle}]

# scan
set_input_delay {*}$outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
