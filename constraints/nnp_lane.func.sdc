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
# The SRAM and register file views are typical only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 6 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# descriptor in, gradient out (nnp_desc)
set_input_delay {*}$outside -max 400 [get_ports {desc_valid desc_data[*] desc_element[*] grad_ready}]
set_input_delay {*}$outside -min 0 [get_ports {desc_valid desc_data[*] desc_element[*] grad_ready}]
set_output_delay {*}$outside -max 400 [get_ports {desc_ready grad_valid grad_data[*] grad_last}]
set_output_delay {*}$outside -min 0 [get_ports {desc_ready grad_valid grad_data[*] grad_last}]

# weight write and reset (top)
set_input_delay {*}$outside -max 400 [get_ports {wt_wr_valid wt_wr_addr[*] wt_wr_data[*] rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {wt_wr_valid wt_wr_addr[*] wt_wr_data[*] rst_n}]

# scan
set_input_delay {*}$outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
