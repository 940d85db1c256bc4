# STAGES BESIDE THEIR PINS
# The first multicast stage starts at the north pins and the second at the south pins, so that the
# hop between them runs down the vertical channel as a repeated wire and no stage stands in the
# channel. Global placement holds them there and the lane weight stages below, and detailed placement then legalizes them.
proc anchor_beside {inst box outline slot {away 1}} {
    global anchored dbu
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set step [expr {$away * round((1.0 + 1.5 * ($slot % 4)) * $dbu)}]
    set sides [dict create \
        west [expr {abs($x - [$outline xMin])}] east [expr {abs($x - [$outline xMax])}] \
        south [expr {abs($y - [$outline yMin])}] north [expr {abs($y - [$outline yMax])}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $sides] 0]
    switch $side {
        west { set x [expr {[$outline xMin] - $step}] }
        east { set x [expr {[$outline xMax] + $step}] }
        south { set y [expr {[$outline yMin] - $step}] }
        north { set y [expr {[$outline yMax] + $step}] }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend anchored $inst
}

# Multicast stages: a north pin's stage goes below it, a south pin's above it.
set die [$block getDieArea]
foreach {pattern port} {u_mcast.north_ mcast_in_ u_mcast.out_ mcast_out_} {
    set slot 0
    foreach name {valid data} {
        foreach cell [get_cells "$pattern$name*"] {
            set cell_name [get_full_name $cell]
            set bit ""
            regexp {\[([0-9]+)\]} [lindex [split $cell_name .] end] -> bit
            set bterm [$block findBTerm [expr {$bit eq "" ? "$port$name" : "$port$name\[$bit\]"}]]
            if {$bterm eq "NULL"} {
                error "no port for $cell_name"
            }
            set box [$bterm getBBox]
            set inst [sta::sta_to_db_inst $cell]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set step [expr {round((1.0 + 1.5 * ($slot % 4)) * $dbu)}]
            set y [expr {[$box yMin] > [$die yMin] ? [$die yMax] - $step : [$die yMin] + $step}]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend anchored $inst
            incr slot
        }
    }
}

# Lane weight stages: each starts in its lane's strip halfway between the west edge, where the
# register block stands, and the lane's weight pins, so that neither hop crosses the whole tile. Bit i
# of a flattened stage belongs to lane i / width.
foreach {name width} {valid 1 addr 12 data 128} {
    set slot 0
    foreach cell [get_cells "lane_wt_$name*"] {
        set cell_name [get_full_name $cell]
        if {![regexp {\[([0-9]+)\]} $cell_name -> bit]} {
            error "no bit index in $cell_name"
        }
        set lane [expr {$bit / $width}]
        set pin_name [expr {$width == 1 ? "wt_wr_valid" : "wt_wr_$name\[[expr {$bit % $width}]\]"}]
        set iterm [[$block findInst u_lane$lane] findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "no pin $pin_name on u_lane$lane for $cell_name"
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 4}]
        set step [expr {round((1.0 + 1.5 * ($slot % 4)) * $dbu)}]
        set y [expr {[$box yMin] > [$die yMax] / 2 ? [$die yMax] - $step : [$die yMin] + $step}]
        set inst [sta::sta_to_db_inst $cell]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend anchored $inst
        incr slot
    }
}

# AXI clock gate: its enable arrives with the port budget spent, and the gate is clocked ahead of the
# registers by its own branch, so it stands at the enable's pin.
set gate [get_cells -filter "ref_name =~ ICG*" u_axi_clock_gate*]
if {[llength $gate] != 1} {
    error "expected one AXI clock gate, found [llength $gate]"
}
anchor_beside [sta::sta_to_db_inst $gate] [[$block findBTerm axi_clk_en] getBBox] $die 0 -1

puts "stages anchored beside their pins: [llength $anchored]"
