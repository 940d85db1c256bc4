# CORE GRID
# Rails and M5/M6 straps feed the top's cells in the strips and channels. M7 joins the partitions' M6
# straps to the M8 and M9 mesh, whose straps are wide because no signal runs there. With M7 at 0.544 um
# every 10.8 um and M8 every 21.6 um, the top's voltage map put half of the worst drop (16 of 32 mV) on
# M7, 9 mV on M8 and 5 mV on the partitions' M6 straps between joins. A first step, M7 at 1.0 um every
# 5.4 um and M8 every 10.8 um, left 17 mV, of it 7.5 on M8 and 5.8 on M6. M8 is now three times as
# dense as at first, and over the partitions M7 is 0.9 um every 2.7 um (partition grids below). In
# the channels M7 stays as it was: there the wider M7 took tracks from the crossings at nnp_desc's
# atom band (61 router markers).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 21.6 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cuts between M6 and M7, and between M8 and M9, are closer than the rules allow.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# The first pair starts at least 0.5 um inside a block's west edge and the last ends 0.3 um inside its
# east edge. pdngen keeps a strap that lies within the block and its halo, so at a fixed offset a pair
# could hang over the edge, as one did on nnp_desc at 227.988 um. The channel's M6 straps then ran up
# to it and closed in the block's M6 pins (131 router markers).
set strap_width 0.9
set strap_pair [expr {2 * $strap_width + 0.352}]
set strap_pitch 2.7
set west_room 0.5
set east_room 0.3
foreach cell {nnp_lane nnp_desc} {
    set width [expr {[[[ord::get_db] findMaster $cell] getWidth] / double([$block getDbUnitsPerMicron])}]
    set last [expr {$width - $east_room - $strap_pair + $strap_width / 2}]
    set offset [expr {$last - $strap_pitch * floor(($last - $west_room - $strap_width / 2) / $strap_pitch)}]
    define_pdn_grid -name $cell -voltage_domains CORE -macro -cells $cell
    add_pdn_stripe -grid $cell -layer M7 -width $strap_width -spacing 0.352 -pitch $strap_pitch -offset $offset
    add_pdn_connect -grid $cell -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $cell -layers {M7 M8}
}
