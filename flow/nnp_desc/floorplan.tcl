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

# SRAM COLUMNS
# Port nets can cross an SRAM on M6 only, so each column is a bottom stack and a top stack flush with
# the core's edges, and the height left over opens the edge where the pins need it. The west opening
# takes the atom and force band and the first pins of lane 0, with the neighbor records just above it.
# The per-pair SRAM stands in the middle of the east column, where no lane has pins, and splits the
# east opening in two, one beside the first pins of each east lane.
set bottom(west) [lrange $derivatives 0 2]
set middle(west) {}
set top(west) [concat $records [lrange $derivatives 3 5]]
set bottom(east) [lrange $derivatives 6 8]
set middle(east) $pair
set top(east) [lrange $derivatives 9 11]
set step [expr {2 * $macro_halo}]
set grid 0.048
proc size_of {name} {
    global records records_height records_width wide_height wide_width
    expr {$name in $records ? [list $records_width $records_height] : [list $wide_width $wide_height]}
}

# Heights are core coordinates, snapped so that the die coordinate lies on the M4 grid.
set plan {}
foreach side {west east} {
    set y 0.0
    foreach name $bottom($side) {
        lassign [size_of $name] width height
        set y [expr {ceil(($core_margin + $y) / $grid - 1e-6) * $grid - $core_margin}]
        lappend plan [list $name $side $y $height $width]
        set y [expr {$y + $height + $step}]
    }
    set y $core_height
    foreach name [lreverse $top($side)] {
        lassign [size_of $name] width height
        set y [expr {floor(($core_margin + $y - $height) / $grid + 1e-6) * $grid - $core_margin}]
        lappend plan [list $name $side $y $height $width]
        set y [expr {$y - $step}]
    }
    foreach name $middle($side) {
        lassign [size_of $name] width height
        set y [expr {round(($core_margin + ($core_height - $height) / 2) / $grid) * $grid - $core_margin}]
        lappend plan [list $name $side $y $height $width]
    }
}

# WIDTH FROM UTILIZATION
proc keepouts {plan core_width} {
    global macro_halo
    lmap entry $plan {
        lassign $entry name side y height width
        set x [expr {$side eq "west" ? 0.0 : $core_width - $width}]
        list [expr {$x - $macro_halo}] [expr {$y - $macro_halo}] [expr {$x + $width + $macro_halo}] [expr {$y + $height + $macro_halo}]
    }
}
set trial 1000.0
set blocked [union_area [keepouts $plan $trial] [list 0 0 $trial $core_height]]
set core_width [snap [expr {($cell_area / $utilization + $blocked) / $core_height}] $site_width]
set die_width [expr {$core_width + 2 * $core_margin}]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# SRAM pins lie on M4 tracks when the macro's y is a multiple of the track pitch.
foreach entry $plan {
    lassign $entry name side y height width
    set x [expr {$core_margin + ($side eq "west" ? 0.0 : $core_width - $width)}]
    set y [expr {round(($core_margin + $y) / $grid) * $grid}]
    set orient [expr {$side eq "west" ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# ROOM FOR WIRES WHERE PORT NETS ENTER
# Crossing nets come down from M6 among each SRAM's own pins, and 390 atom and force pins stand on
# every M4 and M6 track of the band. Global placement keeps these areas at half density, and detailed
# placement, which takes a partial blockage as a full one, leaves them empty.
foreach entry $plan {
    lassign $entry name side y height width
    set low [expr {$core_margin + $y}]
    set high [expr {$low + $height}]
    if {$side eq "west"} {
        set x0 [expr {$core_margin + $width + $macro_halo}]
        set x1 [expr {$x0 + $pin_edge_room}]
    } else {
        set x1 [expr {$core_margin + $core_width - $width - $macro_halo}]
        set x0 [expr {$x1 - $pin_edge_room}]
    }
    create_blockage -region [list $x0 $low $x1 $high] -max_density 50
}
set band_low [expr {$die_height / 2 - $channel / 2 - $band_room}]
set band_high [expr {$die_height / 2 + $channel / 2 + $band_room}]
create_blockage -region [list $core_margin $band_low [expr {$core_margin + $band_depth}] $band_high] -max_density 50

set file [open $build/outline.tcl w]
puts $file [format "set outline(%s) {%.3f %.3f}" $level $die_width $die_height]
close $file
