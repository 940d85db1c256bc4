# DESCRIPTOR RUNS BEHIND THE ATOM AND FORCE BAND
# Each descriptor bit feeds the port registers of both west lanes, so its net runs along the west edge
# from one lane's pins to the other's and crosses the atom and force band, where the band's pins need
# M3 and M5 for their vias. Global routing takes most of M3 and M5 from a strip in front of the band,
# so that those runs pass behind it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set low 1e9
set high -1e9
foreach bterm [$block getBTerms] {
    if {![regexp {^(atom|force)_} [$bterm getName]]} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set low [expr {min($low, [$box yMin] / double($dbu))}]
            set high [expr {max($high, [$box yMax] / double($dbu))}]
        }
    }
}
set region [list 0.0 [expr {$low - $band_room}] $band_trunk_depth [expr {$high + $band_room}]]
foreach layer {M3 M5} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $band_trunk_adjustment
}
