# OUTPUT WITHOUT DELAY
unset_output_delay -clock clk [get_ports grad_valid]

# MACRO ON MACRO
set moved [$block findInst {u_wstore.sram\[1\].u_sram.u_ram}]
set target [[$block findInst {u_wstore.sram\[0\].u_sram.u_ram}] getLocation]
$moved setPlacementStatus PLACED
$moved setLocation {*}$target

# SUPPLY PIN OFF ITS NET
foreach inst [$block getInsts] {
    set pin [$inst findITerm VDD]
    if {![[$inst getMaster] isBlock] && $pin ne "NULL" && [$pin getNet] ne "NULL"} {
        puts "planted: [$inst getName]/VDD off its net"
        $pin disconnect
        break
    }
}

# NET WITHOUT WIRE
set net [$block findNet grad_valid]
odb::dbWire_destroy [$net getWire]

# GROUND IN PIECES
# The straps above the rails go, so that each row's rail stands alone.
foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in {M3 M5 M6}} {
            odb::dbSBox_destroy $box
        }
    }
}
