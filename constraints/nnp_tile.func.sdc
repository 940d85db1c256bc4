# CLOCKS
create_clock -name clk -period 678 [get_ports clk]
set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" u_axi*]
# axi_clk is clk gated open in every second cycle by axi_clk_en, so it is generated on the gate's
# output with edges 1, 2 and 5 of clk (1,356 ps), and both domains hang on one tree.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $axi_gate -filter "direction == output"]
set_clock_uncertainty -setup 20 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 5 [get_clocks {clk axi_clk}]

# MODE
# Functional mode: the scan enable is held low, so no flop shifts.
set_case_analysis 0 [get_ports scan_en]

# DESIGN RULES
set_max_transition 150 [current_design]
set_max_transition -clock_path 90 [get_clocks {clk axi_clk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM and register file views are typical only, so they carry twice the derate.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# atom input
set_input_delay {*}$core -max 300 [get_ports {atom_valid atom_first atom_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {atom_valid atom_first atom_data[*]}]
set_output_delay {*}$core -max 300 [get_ports atom_ready]
set_output_delay {*}$core -min 0 [get_ports atom_ready]

# force output
set_input_delay {*}$core -max 340 [get_ports force_ready]
set_input_delay {*}$core -min 0 [get_ports force_ready]
set_output_delay {*}$core -max 340 [get_ports {force_valid force_first force_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {force_valid force_first force_data[*]}]

# multicast
set_input_delay {*}$core -max 240 [get_ports {mcast_in_valid mcast_in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {mcast_in_valid mcast_in_data[*]}]
set_output_delay {*}$core -max 240 [get_ports {mcast_out_valid mcast_out_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {mcast_out_valid mcast_out_data[*]}]

# AXI4-Lite
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
    s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max 610 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 610 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
# The AXI port gates are clk flops that open and close only on clk edges that are also axi_clk edges,
# as the assertions in nnp_tile_reset check for both edges. Only an AXI reset closes them on another
# edge, and the master is then in reset and samples nothing. Their paths to the outputs that they gate
# are timed from the axi_clk edge before the capture.
set axi_gates [get_cells {u_reset.axi_ready_open* u_reset.axi_valid_open*}]
set gated_outputs [get_ports {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid}]
set_multicycle_path -setup 2 -start -from $axi_gates -to $gated_outputs
set_multicycle_path -hold 1 -start -from $axi_gates -to $gated_outputs

# AXI clock enable
set_input_delay {*}$core -max 300 [get_ports axi_clk_en]
set_input_delay {*}$core -min 0 [get_ports axi_clk_en]

# scan
set_input_delay {*}$core -max 300 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# RESETS
# rst_n and axi_rst_n are asynchronous and reach only the first stages of their synchronizers, both on
# clk. Their paths are bounded to keep those stages near the west edge, and hold is not checked.
set_input_delay -clock clk 0 [get_ports {rst_n axi_rst_n}]
set_max_delay -ignore_clock_latency 300 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
