source flow/common.tcl
layout_effort $placement_effort
load_corners 7_dplace

set block [ord::get_db_block]

# TREE
# The SRAMs are clocked ahead of the flops that drive them. That covers part of their 50 ps input hold
# and gives the read path the same lead. The tree builds the lead as skew and drops the latency.
set_wire_rc -clock -layer M5
set macro_clock_pins [get_pins -quiet {*u_ram/clk *u_ram/wclk *u_ram/rclk}]
if {[llength $macro_clock_pins]} {
    set_clock_latency [expr {-$sram_clock_lead}] $macro_clock_pins
}
foreach pattern $held_clock_cells {
    foreach cell [get_cells $pattern] {
        [sta::sta_to_db_inst $cell] setPlacementStatus FIRM
    }
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_slew $clock_leaf_slew \
    -latency_as_skew

# TIMING WITH THE TREE
# The port budgets count from the mean clock arrival, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# REPAIR
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin

# Hold is repaired at the fast corner with the margin that the B0 step needs. The delay cells are
# freed for it alone.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

save_stage 8_cts
