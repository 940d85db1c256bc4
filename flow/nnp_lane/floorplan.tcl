# MACROS BY KIND
set weights [instances_of fakeram_256x128]
set activations [instances_of fakeregfile_64x64]
if {[llength $weights] != 12 || [llength $activations] != 1} {
    error "expected 12 weight SRAMs and one register file, found [llength $weights] and [llength $activations]"
}
set sram [[ord::get_db] findMaster fakeram_256x128]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set regfile [[ord::get_db] findMaster fakeregfile_64x64]
set regfile_width [expr {[$regfile getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile getHeight] / double($dbu)}]

# HEIGHT
# The lane's height comes from the tile's aspect ratio. Two weight SRAMs stand one above the other,
# a halo pair apart, in the middle of that height, and the rows left over lie above and below them.
set rows [expr {int(floor(($lane_height - 2 * $core_margin) / $row_height + 1e-6))}]
set core_height [expr {$rows * $row_height}]
set stack_height [expr {2 * $sram_height + 2 * $macro_halo}]
if {$stack_height + 2 * $macro_halo > $core_height} {
    error "two weight SRAMs need [expr {$stack_height + 2 * $macro_halo}] um, the core is $core_height um tall"
}
set stack_low [expr {($core_height - $stack_height) / 2}]

# SRAM COLUMNS
# Six columns on the west side, far from the pin edge. Columns 2k (MY) and 2k+1 (R0) face each other
# across pin channel k, which holds banks 2k and 2k+1, so the bank select starts with a 2:1 mux there.
set plan {}
set x 0.0
for {set column 0} {$column < 6} {incr column} {
    set bank [expr {2 * ($column / 2) + $column % 2}]
    set orient [expr {$column % 2 ? "R0" : "MY"}]
    lappend plan [list [lindex $weights [expr {2 * $bank}]] $x $stack_low $orient $sram_width $sram_height]
    lappend plan [list [lindex $weights [expr {2 * $bank + 1}]] $x [expr {$stack_low + $stack_height - $sram_height}] \
        $orient $sram_width $sram_height]
    set x [expr {$x + $sram_width + ($column % 2 ? $macro_gap : $pin_channel)}]
}
set sram_block_end [expr {$x - $macro_gap}]

# The activation store sits at the SRAM block's east side, its pins toward the logic.
set regfile_x [snap [expr {$sram_block_end + 2 * $macro_halo}] $site_width]
set regfile_y [snap [expr {($core_height - $regfile_height) / 2}] $row_height]
lappend plan [list [lindex $activations 0] $regfile_x $regfile_y MY $regfile_width $regfile_height]

# WIDTH FROM UTILIZATION
set keepouts [lmap entry $plan {
    lassign $entry name x y orient width height
    list [expr {$x - $macro_halo}] [expr {$y - $macro_halo}] [expr {$x + $width + $macro_halo}] [expr {$y + $height + $macro_halo}]
}]
set blocked [union_area $keepouts [list 0 0 1e6 $core_height]]
set core_width [snap [expr {($cell_area / $utilization + $blocked) / $core_height}] $site_width]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source flow/tracks.tcl

# SRAM pins lie on M4 tracks when the macro's y is a multiple of the track pitch. Each SRAM of a stack
# is snapped away from the stack's middle, so that the pair stays a halo pair apart.
foreach entry $plan {
    lassign $entry name x y orient width height
    set x [expr {$core_margin + $x}]
    set y [expr {$core_margin + $y}]
    if {$y + $height > $core_margin + $core_height / 2} {
        set y [expr {ceil($y / 0.048 - 1e-9) * 0.048}]
    } else {
        set y [expr {floor($y / 0.048 + 1e-9) * 0.048}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

set file [open $build/outline.tcl w]
puts $file [format "set outline(%s) {%.3f %.3f}" $level $die_width $die_height]
close $file
