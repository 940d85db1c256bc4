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
# West column: derivative SRAMs 0 to 5 with the neighbor records in the middle, where the atom
# stream enters. East column: derivative SRAMs 6 to 11 with the per-pair SRAM in the middle. Both face
# their pins to the logic between them.
set west [concat [lrange $derivatives 0 2] $records [lrange $derivatives 3 5]]
set east [concat [lrange $derivatives 6 8] $pair [lrange $derivatives 9 11]]
set step [expr {2 * $macro_halo}]
set plan {}
foreach side {west east} {
    set names [set $side]
    set heights [lmap name $names { expr {$name in $records ? $records_height : $wide_height} }]
    set total [expr {[tcl::mathop::+ {*}$heights] + $step * ([llength $names] - 1)}]
    set y [expr {($core_height - $total) / 2}]
    foreach name $names height $heights {
        set width [expr {$name in $records ? $records_width : $wide_width}]
        lappend plan [list $name $side $y $height $width]
        set y [expr {$y + $height + $step}]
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
    set y [expr {round(($core_margin + $y) / 0.048) * 0.048}]
    set orient [expr {$side eq "west" ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

set file [open $build/outline.tcl w]
puts $file [format "set outline(%s) {%.3f %.3f}" $level $die_width $die_height]
close $file
