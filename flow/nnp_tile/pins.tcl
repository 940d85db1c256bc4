proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [get_ports $pattern]] {
            lappend names [get_name $port]
        }
    }
    return $names
}

# Pins on a vertical edge, one every crossing pitch on M4, downward from a height.
proc west_column {names top} {
    global crossing_layer crossing_pitch track_offset track_pitch
    set y $top
    foreach name $names {
        set y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
        place_pin -pin_name $name -layer $crossing_layer -location [list 0.0 $y] -force_to_die_boundary
        set y [expr {$y - $crossing_pitch}]
    }
}

# Pins on a horizontal edge, one every other M5 track, centred on a channel.
proc channel_row {names centre y} {
    set x [expr {$centre - ([llength $names] - 1) * 0.048}]
    foreach name $names {
        set x [expr {0.024 + round(($x - 0.024) / 0.048) * 0.048}]
        place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + 0.096}]
    }
}

# ATOM AND FORCE (WEST, MIDDLE)
# They face the channel between the west lanes, which leads to nnp_desc's atom and force pins.
set streams [port_names {atom_valid atom_first atom_ready force_valid force_first force_ready atom_data[*] force_data[*]}]
west_column $streams [expr {$die_height / 2 + ([llength $streams] - 1) * $crossing_pitch / 2}]

# AXI4-LITE, CLOCK, RESETS AND SCAN (WEST, BELOW)
set control [port_names {clk rst_n axi_rst_n axi_clk_en scan_en scan_in[*] scan_out[*] s_axi_*}]
west_column $control [expr {$die_height / 2 - ([llength $streams] + 1) * $crossing_pitch / 2 - 2.0}]

# MULTICAST (NORTH IN, SOUTH OUT)
# Each vertical channel carries half of the bus between its two pipeline stages.
set lane_master [[ord::get_db] findMaster nnp_lane]
set desc_master [[ord::get_db] findMaster nnp_desc]
set west_channel [expr {$west_strip + [$lane_master getWidth] / double($dbu) + $channel / 2}]
set east_channel [expr {$west_channel + [$desc_master getWidth] / double($dbu) + $channel}]
set low {}
set high {}
for {set bit 0} {$bit < 256} {incr bit} {
    lappend low $bit
    lappend high [expr {$bit + 256}]
}
channel_row [concat mcast_in_valid [lmap bit $low {string cat "mcast_in_data\[$bit\]"}]] $west_channel $die_height
channel_row [lmap bit $high {string cat "mcast_in_data\[$bit\]"}] $east_channel $die_height
channel_row [concat mcast_out_valid [lmap bit $low {string cat "mcast_out_data\[$bit\]"}]] $west_channel 0.0
channel_row [lmap bit $high {string cat "mcast_out_data\[$bit\]"}] $east_channel 0.0
