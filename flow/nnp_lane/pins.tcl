# DESCRIPTOR AND GRADIENT (EAST)
set names [crossing_ports]
foreach name $names place [crossing_places $die_height [llength $names]] {
    lassign $place y layer
    place_pin -pin_name $name -layer $layer -location [list $die_width $y] -force_to_die_boundary
}

# WEIGHT WRITE, RESET, CLOCK AND SCAN (SOUTH)
# They face the strip that carries the top's east-west wiring, at the logic band's east end.
set south {clk rst_n scan_en wt_wr_valid}
foreach pattern {wt_wr_addr[*] wt_wr_data[*] scan_in[*] scan_out[*]} {
    foreach port [lsort -dictionary [get_ports $pattern]] {
        lappend south [get_name $port]
    }
}
set x [expr {$die_width - $core_margin - 2.0}]
foreach name $south {
    set x [expr {0.024 + floor(($x - 0.024) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x - 0.096}]
}
