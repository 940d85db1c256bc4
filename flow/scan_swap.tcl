source flow/common.tcl
load_stage 3_pdn

# SCAN FLOPS
# The plain flops become their scan twins under the same name, with the enable on scan_en. The scan
# inputs stay open until the chains are stitched by place.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![dict exists $scan_twins $cell]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $cell]] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan flops: $swapped"

save_stage 4_scan
