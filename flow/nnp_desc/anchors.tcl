# GRADIENT PORT REGISTERS
# Each gradient port register starts level with its pin, just inside the lane's edge, so that the
# crossing's budget is spent beside the pin. Left free, the east lanes' registers were drawn up to
# 60 um into the die by the force scatter, and their input paths missed setup by up to 10.5 ps.
# Bit i of grad_data_q carries bit i % 256 of lane i / 256.
set die [$block getDieArea]
set slot 0
foreach cell [get_cells {grad_data_q[*]*}] {
    set cell_name [get_full_name $cell]
    if {![regexp {^grad_data_q\[([0-9]+)\]} $cell_name -> bit]} {
        error "no bit index in $cell_name"
    }
    set lane [expr {$bit / 256}]
    set port "grad${lane}_data\[[expr {$bit % 256}]\]"
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port for $cell_name"
    }
    set box [$bterm getBBox]
    set inst [sta::sta_to_db_inst $cell]
    set width [[$inst getMaster] getWidth]
    set step [expr {round(($core_margin + 1.0 + 1.5 * ($slot % 4)) * $dbu)}]
    set x [expr {$lane < 2 ? [$die xMin] + $step : [$die xMax] - $step - $width}]
    $inst setLocation $x [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus FIRM
    lappend anchored $inst
    incr slot
}
puts "gradient port registers anchored beside their pins: $slot"


# SRAM READ REGISTERS
# Each derivative SRAM's read register is held to a band just beyond the strip in front of the SRAM's
# pins, since the read path is the SRAM's access and a bare wire. Left free, the registers were drawn
# 140 to 220 um away by their loads, and that wire missed setup by 40 ps at TT and FF. The band takes
# other cells too.
set read_registers 0
foreach sram [get_cells {u_deriv.g_bank[*].u_bank.u_ram.u_ram}] {
    set sram_name [get_full_name $sram]
    set bank [string range $sram_name 0 [expr {[string last .u_ram.u_ram $sram_name] - 1}]]
    set members [get_cells "$bank.rdata_q\[*\]*"]
    if {[llength $members] != 256} {
        error "expected 256 read register bits in $bank, found [llength $members]"
    }
    set inst [sta::sta_to_db_inst $sram]
    set box [$inst getBBox]
    set gap [expr {round(($macro_halo + 0.5 + $pin_edge_room) * $dbu)}]
    set depth [expr {round($read_register_depth * $dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set x1 [expr {[$box xMin] - $gap}]
        set x0 [expr {$x1 - $depth}]
    } else {
        set x0 [expr {[$box xMax] + $gap}]
        set x1 [expr {$x0 + $depth}]
    }
    set region [odb::dbRegion_create $block "read_band_[regsub -all {[^0-9]} $bank {}]"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 [$box yMin] $x1 [$box yMax]
    set group [odb::dbGroup_create $region [$region getName]]
    foreach cell $members {
        $group addInst [sta::sta_to_db_inst $cell]
        incr read_registers
    }
}
puts "SRAM read registers held beside their SRAMs: $read_registers"
