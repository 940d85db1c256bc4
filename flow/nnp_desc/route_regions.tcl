# M5 BESIDE THE OPENINGS
# Nets of the pins behind an SRAM next to an opening climb the die edge on M5 to reach the opening,
# where those pins need M5 for their own vias up to M6. Global routing leaves most of M5 there to the
# vias, so that the nets cross the SRAM on M6 instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
foreach side {west east} {
    set spans {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {([$box xMin] / double($dbu) < $die_width / 2) != ($side eq "west")} continue
        lappend spans [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    set spans [lsort -real -index 0 $spans]
    set x0 [expr {$side eq "west" ? 0.0 : $die_width - $climb_width}]
    set x1 [expr {$x0 + $climb_width}]
    foreach lower [lrange $spans 0 end-1] upper [lrange $spans 1 end] {
        set bottom [lindex $lower 1]
        set top [lindex $upper 0]
        if {$top - $bottom < 2 * $macro_halo + 0.5} continue
        foreach {low high} [list [expr {$bottom - $climb_height}] $bottom $top [expr {$top + $climb_height}]] {
            set_global_routing_region_adjustment [list $x0 $low $x1 $high] -layer M5 -adjustment $climb_adjustment
        }
    }
}
