source flow/common.tcl
load_stage 2_pins

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/$level/pdn.tcl
pdngen

save_stage 3_pdn
