
# PLANTED CONSTRAINTS
set_false_path -to [get_pins no_such_register/D]
set_load 1 [get_ports {grad_valid no_such_port}]
set_multicycle_path 2 -setup -from [get_cells -hierarchical -filter "ref_name =~ NO_SUCH_CELL*" *]
