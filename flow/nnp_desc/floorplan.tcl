# MACROS BY KIND
# The derivative buffer's twelve SRAMs share one name pattern; the per-pair SRAM is the 64x256 that differs.
set wide [instances_of fakeram7_64x256]
set records [instances_of fakeram7_128x64]
if {[llength $wide] != 13 || [llength $records] != 1} {
    error "expected 13 SRAMs of 64x256 and one of 128x64, found [llength $wide] and [llength $records]"
}
set patterns {}
foreach name $wide {
    dict lappend patterns [regsub -all {[0-9]+} $name #] $name
}
set derivatives {}
set pair {}
dict for {pattern names} $patterns {
    if {[llength $names] == 12} {
        set derivatives $names
    } elseif {[llength $names] == 1} {
        set pair $names
    }
}
if {[llength $derivatives] != 12 || $pair eq ""} {
    error "no derivative buffer of 12 SRAMs and one per-pair SRAM among: $wide"
}
set master [[ord::get_db] findMaster fakeram7_64x256]
set wide_width [expr {[$master getWidth] / double($dbu)}]
set wide_height [expr {[$master getHeight] / double($dbu)}]
set master [[ord::get_db] findMaster fakeram7_128x64]
set records_width [expr {[$master getWidth] / double($dbu)}]
set records_height [expr {[$master getHeight] / double($dbu)}]

# HEIGHT
# nnp_desc stands at the tile's full height between the strips: two lanes and their channel.
source build/nnp_lane/outline.tcl
lassign $outline(nnp_lane) lane_width lane_height
set die_height [expr {2 * $lane_height + $channel}]
set rows [expr {int(floor(($die_height - 2 * $core_margin) / $row_height))}]
set core_height [expr {$rows * $row_height}]

# SRAM ARRANGEMENT
# Both port edges face the lanes over their whole pin spans, so no SRAM stands near them. In rows, the
# derivative SRAMs form three rows of two pairs, two rows along the north edge and one along the
# south. The SRAMs of a pair stand back to back, so that every pin edge faces logic: the gap between
# the pairs or the logic between a row's end and the port edge. A pin channel shared by two SRAMs
# holds over 1,000 nets and filled with far logic. The per-pair SRAM and the neighbor records stand
# west of the middle, their pins facing the atom writer and the pair stage. In a spine, the SRAMs form
# two columns back to back down the middle of the die, every pin edge facing the logic of its own side,
# with the per-pair SRAM and the neighbor records in the west column beside the atom band.
set grid 0.048
set step [expr {2 * $macro_halo}]
set plan {}
proc size_of {name} {
    global records records_height records_width wide_height wide_width
    expr {$name in $records ? [list $records_width $records_height] : [list $wide_width $wide_height]}
}

switch $sram_arrangement {
    rows {
        set row_length [expr {4 * $wide_width + 2 * $macro_gap + $pair_gap}]
        set row_heights [list 0.0 [expr {$core_height - $wide_height}] [expr {$core_height - 2 * $wide_height - $step}]]
        set offsets [list 0.0 [expr {$wide_width + $macro_gap}] [expr {2 * $wide_width + $macro_gap + $pair_gap}] \
            [expr {3 * $wide_width + 2 * $macro_gap + $pair_gap}]]
        foreach y $row_heights row {0 1 2} {
            foreach offset $offsets orient {R0 MY R0 MY} column {0 1 2 3} {
                set name [lindex $derivatives [expr {4 * $row + $column}]]
                lappend plan [list $name row $offset $y $orient $wide_width $wide_height]
            }
        }
        set middle [expr {$core_height / 2}]
        set records_y [expr {$middle + $channel / 2 + $step}]
        set pair_y [expr {$middle - $channel / 2 - $step - $wide_height}]
        lappend plan [list $records pair_west 0.0 $records_y R0 $records_width $records_height]
        lappend plan [list $pair pair_west 0.0 $pair_y R0 $wide_width $wide_height]
    }
    spine {
        set west_stack [concat [lrange $derivatives 0 2] [list $pair $records] [lrange $derivatives 3 5]]
        set east_stack [lrange $derivatives 6 11]
        foreach stack [list $west_stack $east_stack] side {west east} orient {R0 MY} {
            set total [expr {-$step}]
            foreach name $stack {
                set total [expr {$total + [lindex [size_of $name] 1] + $step}]
            }
            set y [expr {($core_height - $total) / 2}]
            foreach name $stack {
                lassign [size_of $name] width height
                set offset [expr {$side eq "west" ? -$width - $macro_gap / 2 : $macro_gap / 2}]
                lappend plan [list $name spine $offset $y $orient $width $height]
                set y [expr {$y + $height + $step}]
            }
        }
    }
    corners {
        # Two derivative SRAMs in each corner on the port edges, beyond the lanes' pin spans, pins
        # toward the middle; a back-to-back pair in the middle of the north and of the south edge; the
        # per-pair SRAM and the neighbor records in the middle of the die.
        foreach side {west east} orient {MY R0} first {0 4} {
            set low [lrange $derivatives $first [expr {$first + 1}]]
            set high [lrange $derivatives [expr {$first + 2}] [expr {$first + 3}]]
            set y 0.0
            foreach name $low {
                lappend plan [list $name $side 0.0 $y $orient $wide_width $wide_height]
                set y [expr {$y + $wide_height + $step}]
            }
            set y [expr {$core_height - $wide_height}]
            foreach name $high {
                lappend plan [list $name $side 0.0 $y $orient $wide_width $wide_height]
                set y [expr {$y - $wide_height - $step}]
            }
        }
        foreach y [list 0.0 [expr {$core_height - $wide_height}]] first {8 10} {
            lappend plan [list [lindex $derivatives $first] centre [expr {-$wide_width - $macro_gap / 2}] $y R0 \
                $wide_width $wide_height]
            lappend plan [list [lindex $derivatives [expr {$first + 1}]] centre [expr {$macro_gap / 2}] $y MY \
                $wide_width $wide_height]
        }
        set middle [expr {$core_height / 2}]
        lappend plan [list $pair centre [expr {-$wide_width / 2}] [expr {$middle - $step - $wide_height}] R0 \
            $wide_width $wide_height]
        lappend plan [list $records centre [expr {-$wide_width / 2}] [expr {$middle + $step}] R0 \
            $records_width $records_height]
    }
    stacks {
        # One derivative SRAM in each corner of the port edges, below and above the lanes' pin spans,
        # pins toward the middle. Two back-to-back pairs stand one above the other in the middle of the
        # north and of the south edge, and the per-pair SRAM and the neighbor records in the middle of
        # the die.
        foreach side {west east} orient {MY R0} first {0 1} {
            lappend plan [list [lindex $derivatives $first] $side 0.0 0.0 $orient $wide_width $wide_height]
            lappend plan [list [lindex $derivatives [expr {$first + 2}]] $side 0.0 [expr {$core_height - $wide_height}] \
                $orient $wide_width $wide_height]
        }
        set level_heights [list 0.0 [expr {$wide_height + $step}] [expr {$core_height - $wide_height}] \
            [expr {$core_height - 2 * $wide_height - $step}]]
        foreach y $level_heights first {4 6 8 10} {
            lappend plan [list [lindex $derivatives $first] centre [expr {-$wide_width - $macro_gap / 2}] $y R0 \
                $wide_width $wide_height]
            lappend plan [list [lindex $derivatives [expr {$first + 1}]] centre [expr {$macro_gap / 2}] $y MY \
                $wide_width $wide_height]
        }
        set middle [expr {$core_height / 2}]
        lappend plan [list $pair centre [expr {-$wide_width / 2}] [expr {$middle - $step - $wide_height}] R0 \
            $wide_width $wide_height]
        lappend plan [list $records centre [expr {-$wide_width / 2}] [expr {$middle + $step}] R0 \
            $records_width $records_height]
    }
    corner_rows {
        # Two derivative SRAMs in a row along the north or south edge in each corner, pins toward the
        # middle, with room for the outer one's logic between them. The other four form two back-to-back
        # pairs in the middle of the die, with the per-pair SRAM and the neighbor records back to back
        # between them.
        foreach side {west west east east} y [list 0.0 [expr {$core_height - $wide_height}] 0.0 [expr {$core_height - $wide_height}]] \
            orient {MY MY R0 R0} first {0 2 4 6} {
            lappend plan [list [lindex $derivatives $first] $side 0.0 $y $orient $wide_width $wide_height]
            lappend plan [list [lindex $derivatives [expr {$first + 1}]] $side [expr {$wide_width + $corner_gap}] $y \
                $orient $wide_width $wide_height]
        }
        set middle [expr {$core_height / 2}]
        set low [expr {$middle - 1.5 * $wide_height - $step}]
        set high [expr {$middle + 0.5 * $wide_height + $step}]
        foreach y [list $low $high] first {8 10} {
            lappend plan [list [lindex $derivatives $first] centre [expr {-$wide_width - $macro_gap / 2}] $y R0 \
                $wide_width $wide_height]
            lappend plan [list [lindex $derivatives [expr {$first + 1}]] centre [expr {$macro_gap / 2}] $y MY \
                $wide_width $wide_height]
        }
        lappend plan [list $pair centre [expr {-$wide_width - $macro_gap / 2}] [expr {$middle - $wide_height / 2}] R0 \
            $wide_width $wide_height]
        lappend plan [list $records centre [expr {$macro_gap / 2}] [expr {$middle - $records_height / 2}] MY \
            $records_width $records_height]
    }
    default {
        error "unknown SRAM arrangement $sram_arrangement"
    }
}

# Position of a plan entry in core coordinates, for a core of the given width.
proc place_of {entry core_width} {
    global row_length wide_width
    lassign $entry name anchor offset y orient width height
    switch $anchor {
        row { set x [expr {($core_width - $row_length) / 2 + $offset}] }
        pair_west { set x [expr {($core_width - $row_length) / 2}] }
        spine { set x [expr {$core_width / 2 + $offset}] }
        centre { set x [expr {$core_width / 2 + $offset}] }
        west { set x $offset }
        east { set x [expr {$core_width - $width - $offset}] }
    }
    list $x $y
}

# WIDTH FROM UTILIZATION
proc keepouts {plan core_width} {
    global macro_halo
    lmap entry $plan {
        lassign [place_of $entry $core_width] x y
        lassign $entry name anchor offset - orient width height
        list [expr {$x - $macro_halo}] [expr {$y - $macro_halo}] [expr {$x + $width + $macro_halo}] [expr {$y + $height + $macro_halo}]
    }
}
set trial 1000.0
set blocked [union_area [keepouts $plan $trial] [list 0 0 $trial $core_height]]
set core_width [snap [expr {($cell_area / $utilization + $blocked) / $core_height}] $site_width]
set die_width [expr {$core_width + 2 * $core_margin}]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source flow/tracks.tcl

# SRAM pins lie on M4 tracks when the macro's y is a multiple of the track pitch.
set pin_edges {}
foreach entry $plan {
    lassign $entry name anchor offset y orient width height
    lassign [place_of $entry $core_width] x y
    set x [expr {$core_margin + round($x / $site_width) * $site_width}]
    set y [expr {round(($core_margin + $y) / $grid) * $grid}]
    if {$y + $height > $core_margin + $core_height} {
        set y [expr {$y - $grid}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    lappend pin_edges [list [expr {$orient eq "R0" ? $x : $x + $width}] $y [expr {$y + $height}] $orient]
}

# ROOM FOR WIRES AT SRAM PINS
# A strip in front of each SRAM's pin edge is kept at half density by global placement, and detailed
# placement, which takes a partial blockage as a full one, leaves it empty for the pin wires. Each strip
# starts beyond the tap cell that ends the rows at the halo, since a fixed cell under it stops detailed
# placement.
set tap_room 0.5
foreach edge $pin_edges {
    lassign $edge x low high orient
    if {$orient eq "R0"} {
        set x1 [expr {$x - $macro_halo - $tap_room}]
        set x0 [expr {$x1 - $pin_edge_room}]
    } else {
        set x0 [expr {$x + $macro_halo + $tap_room}]
        set x1 [expr {$x0 + $pin_edge_room}]
    }
    create_blockage -region [list $x0 $low $x1 $high] -max_density 50
}
source flow/crossing.tcl
set band_low [expr {$lane_height - $crossing_start - $band_room}]
set band_high [expr {$die_height - $lane_height + $crossing_start + $band_room}]
create_blockage -region [list [expr {$core_margin + $tap_room}] $band_low [expr {$core_margin + $tap_room + $band_depth}] $band_high] \
    -max_density 50

set file [open $build/outline.tcl w]
puts $file [format "set outline(%s) {%.3f %.3f}" $level $die_width $die_height]
close $file
