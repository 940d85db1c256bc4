# PARTITIONS BY THEIR DESCRIPTOR PORTS
# Lane k is the one whose desc_valid comes from nnp_desc's desck_valid.
set partition [lindex [get_cells -filter "ref_name == nnp_desc" *] 0]
set lanes {}
foreach k {0 1 2 3} {
    set net [get_nets -of_objects [get_pins [get_full_name $partition]/desc${k}_valid]]
    foreach pin [get_pins -of_objects $net] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "nnp_lane"} {
            lappend lanes [get_full_name [get_cells -of_objects $pin]]
        }
    }
}
if {[llength $lanes] != 4} {
    error "found lanes {$lanes} on the four descriptor port sets"
}
set lane_master [[ord::get_db] findMaster nnp_lane]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set desc_master [[ord::get_db] findMaster nnp_desc]
set desc_width [expr {[$desc_master getWidth] / double($dbu)}]
set desc_height [expr {[$desc_master getHeight] / double($dbu)}]

# OUTLINE
# West strip, two lanes, nnp_desc, two lanes; north and south strips around nnp_desc's full height.
set die_width [expr {$west_strip + 2 * $lane_width + 2 * $channel + $desc_width}]
set die_height [expr {2 * $strip + $desc_height}]
set die_width [snap $die_width $site_width]
set die_height [snap $die_height $row_height]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]
source flow/tracks.tcl

# PLACEMENT
# Every lane's pin edge faces nnp_desc, with its descriptor pins at the tile's middle row. Blocks are
# placed on the 48 nm grid that place_macro keeps, each rounded down so that no channel comes out wider
# than specified.
set grid 0.048
set west [expr {floor($west_strip / $grid) * $grid}]
set middle [expr {floor(($west + $lane_width + $channel) / $grid) * $grid}]
set east [expr {floor(($middle + $desc_width + $channel) / $grid) * $grid}]
set upper [expr {$strip + $lane_height + $channel}]
place_macro -macro_name [get_full_name $partition] -location [list $middle $strip] -orientation R0
foreach lane $lanes x [list $west $west $east $east] y [list $strip $upper $strip $upper] orient {R0 MX MY R180} {
    place_macro -macro_name $lane -location [list $x $y] -orientation $orient
}

# place_macro keeps a mirrored block's origin on its grid, which can leave a lane a fraction of a step
# further out than asked. Such a lane goes one step nearer, so that its channel stays within limit.
set desc_east [[[$block findInst [get_full_name $partition]] getBBox] xMax]
set nearer [expr {$east - $grid}]
foreach lane [lrange $lanes 2 3] y [list $strip $upper] orient {MY R180} {
    set inst [$block findInst $lane]
    set gap [expr {([[$inst getBBox] xMin] - $desc_east) / double($dbu)}]
    if {$gap > $channel + 1e-6} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name $lane -location [list $nearer $y] -orientation $orient
        set east $nearer
    }
}

set lower_top [[[$block findInst [lindex $lanes 0]] getBBox] yMax]
foreach lane [list [lindex $lanes 1] [lindex $lanes 3]] x [list $west $east] orient {MX R180} {
    set inst [$block findInst $lane]
    set gap [expr {([[$inst getBBox] yMin] - $lower_top) / double($dbu)}]
    if {$gap > $channel + 1e-6} {
        set y [expr {[[$inst getBBox] yMin] / double($dbu) - $grid}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name $lane -location [list $x $y] -orientation $orient
        set upper $y
    }
}

# CHANNEL BLOCKAGES
# The channels between the two lanes of a side carry the atom and force streams straight across on M4
# and M6. No cell stands there, so no buffer takes tracks from them, except in a column at the middle
# of the west channel. Unbroken, the 180 um stream wires had transitions of 210 to 255 ps. The column
# is blocked to global placement alone, so only the repeaters that the repairs insert stand there.
set dbu [$block getDbUnitsPerMicron]
set band_low [expr {round(($strip + $lane_height) * $dbu)}]
set band_high [expr {round($upper * $dbu)}]
set repeater_start [expr {$west + ($lane_width - $repeater_column) / 2}]
set repeater_end [expr {$repeater_start + $repeater_column}]
foreach x0 [list $west $repeater_end $east] x1 [list $repeater_start [expr {$west + $lane_width}] [expr {$east + $lane_width}]] {
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] $band_low [expr {round($x1 * $dbu)}] $band_high
}
set column [odb::dbBlockage_create $block [expr {round($repeater_start * $dbu)}] $band_low \
    [expr {round($repeater_end * $dbu)}] $band_high]
$column setSoft

# Rows are cut where the channel blockages stand, so that tap insertion leaves no row there without
# taps. The parts on either side keep their sites.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set area [$blockage getBBox]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= [$area yMax] || [$box yMax] <= [$area yMin]} continue
        if {[$box xMin] >= [$area xMax] || [$box xMax] <= [$area xMin]} continue
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        set origin_x [$box xMin]
        set y [$box yMin]
        set end_x [$box xMax]
        odb::dbRow_destroy $row
        set left_sites [expr {([$area xMin] - $origin_x) / $spacing}]
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $origin_x $y $orient HORIZONTAL $left_sites $spacing
        }
        set right_x [expr {$origin_x + int(ceil(double([$area xMax] - $origin_x) / $spacing)) * $spacing}]
        set right_sites [expr {($end_x - $right_x) / $spacing}]
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $right_x $y $orient HORIZONTAL $right_sites $spacing
        }
    }
}
