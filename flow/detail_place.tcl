source flow/common.tcl
layout_effort $placement_effort
load_stage 6_stitch

# REPAIR
# Every switching port gets a buffer of its own next to its pin. scan_en is held by case analysis in
# func, so its net is buffered only when asked by name.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -case_ports -max_wire_length $max_wire_length
repair_timing -setup

# THRESHOLD RECOVERY
# Timing repair reaches for SLVT freely, which took nnp_desc to 35% of its cells. Every SLVT cell whose
# outputs keep more than vt_margin of slack goes back to its LVT twin of the same footprint.
set vt_margin 80.0
set recovered 0
foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"] {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    if {$worst > $vt_margin} {
        replace_cell [get_full_name $cell] [regsub {_SL$} [get_property $cell ref_name] _L]
        incr recovered
    }
}
puts "threshold recovery: $recovered cells back to LVT"

# LEGALIZE
detailed_placement
improve_placement
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
detailed_placement
check_placement -verbose

save_stage 7_dplace
