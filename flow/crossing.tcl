# PARTITION CROSSINGS
# The lane's descriptor and gradient pins stand on M4 and M6, one every other track, from crossing_start below
# the lane's edge nearest the tile's middle row. nnp_desc repeats the same positions for each lane, so
# every bit crosses its channel straight.
set crossing_layer M4
set crossing_pitch 0.096
set crossing_start 14.0
set track_offset 0.012
set track_pitch 0.048
set crossing_layers {M4 0.012 0.096 M6 0.020 0.128}

# The crossing ports of one lane, or of one lane's port set on nnp_desc (prefix desc0_ to desc3_), in
# pin order from the middle-facing edge: handshakes, element, gradients, then descriptor bits, high first.
proc crossing_ports {{lane ""}} {
    set groups {valid last ready element grad_data desc_data}
    set ranked {}
    foreach port [get_ports [list desc${lane}_* grad${lane}_*]] {
        set name [get_name $port]
        regexp {^(desc|grad)[0-9]?_([a-z]+)(\[([0-9]+)\])?$} $name -> bus field - bit
        set group [expr {$field eq "data" ? "${bus}_data" : $field}]
        lappend ranked [list [lsearch $groups $group] [expr {$bit eq "" ? 0 : -$bit}] $bus $name]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 -decreasing $ranked]]] { lindex $entry 3 }
}

# Place of each pin above the lane's bottom edge in R0, where the middle-facing edge is the top: {height
# layer} from the top down. Pins stand on every other M4 and every other M6 track, about 71 um a lane,
# so that each corner of nnp_desc's port edges keeps room for two SRAMs. On every M4 track alone (62
# um) they left nnp_desc's detailed route at 140,780 markers. The M6 tracks are moved (flow/tracks.tcl)
# so that a mirrored lane keeps both layers on the top's grid.
proc crossing_places {lane_height count} {
    global crossing_start crossing_layers
    set top [expr {$lane_height - $crossing_start}]
    set places {}
    foreach {layer offset pitch} $crossing_layers {
        set first [expr {$offset + floor(($top - $offset) / $pitch) * $pitch}]
        set reach [expr {$pitch * $count}]
        for {set y $first} {$y > $top - $reach} {set y [expr {$y - $pitch}]} {
            lappend places [list $y $layer]
        }
    }
    lrange [lsort -real -decreasing -index 0 $places] 0 [expr {$count - 1}]
}
