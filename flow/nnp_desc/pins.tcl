# DESCRIPTOR AND GRADIENT (WEST LANES 0 AND 1, EAST LANES 2 AND 3)
# Lanes 0 (R0) and 2 (MY) stand in the lower half, level with nnp_desc's bottom edge, so their pins keep
# their heights. Lanes 1 (MX) and 3 (R180) are mirrored about the tile's middle row.
source build/nnp_lane/outline.tcl
lassign $outline(nnp_lane) lane_width lane_height
foreach lane {0 1 2 3} {
    set names [crossing_ports $lane]
    set places [crossing_places $lane_height [llength $names]]
    set x [expr {$lane < 2 ? 0.0 : $die_width}]
    foreach port $names place $places {
        lassign $place y layer
        if {$lane % 2} {
            set y [expr {$die_height - $y}]
        }
        place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    }
}

# ATOM AND FORCE (WEST, MIDDLE)
# They come from the top's west strip through the channel between the two west lanes, and stand between
# the two lanes' pin spans, spread over every M4 and M6 track there, so that no wire has to turn in the
# vertical channel where the lanes' crossings run.
set middle {atom_valid atom_first atom_ready force_valid force_first force_ready}
foreach pattern {atom_data[*] force_data[*]} {
    foreach port [lsort -dictionary [get_ports $pattern]] {
        lappend middle [get_name $port]
    }
}
set band_low [expr {$lane_height - $crossing_start + 1.0}]
set band_high [expr {$die_height - $lane_height + $crossing_start - 1.0}]
set slots {}
foreach {layer offset pitch} {M4 0.012 0.048 M6 0.020 0.064} {
    for {set y [expr {$offset + ceil(($band_low - $offset) / $pitch) * $pitch}]} {$y <= $band_high} {set y [expr {$y + $pitch}]} {
        lappend slots [list $y $layer]
    }
}
if {[llength $slots] < [llength $middle]} {
    error "[llength $middle] atom and force pins, but only [llength $slots] tracks between the lanes' spans"
}
set slots [lsort -real -decreasing -index 0 $slots]
set step [expr {double([llength $slots]) / [llength $middle]}]
set i 0
foreach name $middle {
    lassign [lindex $slots [expr {int($i * $step)}]] y layer
    place_pin -pin_name $name -layer $layer -location [list 0.0 $y] -force_to_die_boundary
    incr i
}

# PARAMETERS, STATUS, RESET, CLOCK AND SCAN (SOUTH)
set south {clk rst_n scan_en par_wr_valid idle}
foreach pattern {par_addr[*] par_wr_data[*] par_rd_data[*] scan_in[*] scan_out[*]} {
    foreach port [lsort -dictionary [get_ports $pattern]] {
        lappend south [get_name $port]
    }
}
# They stand near the west corner, where the south strip brings them from the west strip, 4 um past any
# SRAM that stands in that corner on the south edge.
# A macro found past the start moves it on, and the search repeats until no macro stands there.
set x [expr {$core_margin + 4.0}]
set moved 1
while {$moved} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMin] / double($dbu) > $core_margin + 2.0 || [$box xMin] / double($dbu) - $macro_halo > $x} continue
        set past [expr {[$box xMax] / double($dbu) + $macro_halo + 4.0}]
        if {$past > $x} {
            set x $past
            set moved 1
        }
    }
}
foreach name $south {
    set x [expr {0.024 + ceil(($x - 0.024) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $crossing_pitch}]
}
