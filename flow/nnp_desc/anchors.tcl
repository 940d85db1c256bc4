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

