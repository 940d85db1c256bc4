source flow/common.tcl
load_stage 5_gplace

set block [ord::get_db_block]
set scan_cells [lsort -unique [dict values $scan_twins]]

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc qn_net {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $net
    }
    return $net
}

# Flops in visiting order from a start point: each step takes the nearest flop not yet taken.
proc nearest_walk {flops start} {
    set order {}
    set here $start
    while {[llength $flops]} {
        set best 0
        set best_distance -1
        set i 0
        foreach entry $flops {
            set gap [distance [lindex $entry 1] $here]
            if {$best_distance < 0 || $gap < $best_distance} {
                set best $i
                set best_distance $gap
            }
            incr i
        }
        lassign [lindex $flops $best] inst here
        lappend order $inst
        set flops [lreplace $flops $best $best]
    }
    return $order
}

# FLOPS
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_cells} continue
    lappend flops [list $inst [centre $inst]]
}

# A synchronizer's first stage must never end a chain, because shift would then sample the raw input.
set first_stages {}
foreach port $async_inputs {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} {
            lappend first_stages [$iterm getInst]
        }
    }
}

# HOPS
# A chain runs from its scan input through the scan ports of the partitions, as the RTL connects them,
# to its scan output. Each hop ends at a partition's scan input or at the scan output, past any buffers
# that placement put on the way, and the top's own flops are stitched in just ahead of that end.
proc hop_end {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                return $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} {
                return $iterm
            }
            if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return ""
}

set hops {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    set net [$input getNet]
    set from [centre $input]
    while {1} {
        set load [hop_end $net]
        if {$load eq ""} {
            lappend hops [list $chain $net $from $output [centre $output]]
            break
        }
        lappend hops [list $chain [$load getNet] $from $load [centre $load]]
        if {[string match *dbBTerm $load]} break
        set next [[$load getInst] findITerm "scan_out\[$chain\]"]
        set net [$next getNet]
        set from [centre $next]
    }
}

# SHARE OUT
# Between fixed ends every flop joins the hop it lengthens least, and the flops of one hop are dealt out
# to the chains in turn along it, so the chains run side by side. A level without partitions has one
# open hop a chain, and its flops are cut into equal chains by x.
set open [expr {[llength $hops] == $scan_chains}]
set members [dict create]
if {$open} {
    set flops [lsort -integer -index 0 [lmap entry $flops { list [lindex $entry 1 0] {*}$entry }]]
    set count [llength $flops]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set group [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
        dict set members $chain [lmap entry $group { lrange $entry 1 2 }]
    }
} else {
    set step_count [expr {[llength $hops] / $scan_chains}]
    set shares [dict create]
    foreach entry $flops {
        lassign $entry inst at
        set best 0
        set best_cost -1
        for {set step 0} {$step < $step_count} {incr step} {
            lassign [lindex $hops $step] chain net from load to
            set cost [expr {[distance $from $at] + [distance $at $to] - [distance $from $to]}]
            if {$best_cost < 0 || $cost < $best_cost} {
                set best $step
                set best_cost $cost
            }
        }
        lassign [lindex $hops $best] chain net from load to
        set along [expr {([lindex $at 0] - [lindex $from 0]) * ([lindex $to 0] - [lindex $from 0]) + \
            ([lindex $at 1] - [lindex $from 1]) * ([lindex $to 1] - [lindex $from 1])}]
        dict lappend shares $best [list $along $inst $at]
    }
    dict for {step entries} $shares {
        set i 0
        foreach entry [lsort -real -index 0 $entries] {
            dict lappend members "[expr {$i % $scan_chains}],$step" [lrange $entry 1 2]
            incr i
        }
    }
}

# STITCH
set step 0
set previous -1
foreach hop $hops {
    lassign $hop chain net from load to
    if {$chain != $previous} {
        set step 0
        set previous $chain
    }
    if {$open} {
        set group [dict get $members $chain]
        # The flop nearest the scan output ends the chain, so the port's path stays short.
        set last [lindex [lsort -real -index 0 [lmap entry $group { list [distance [lindex $entry 1] $to] {*}$entry }]] 0]
        set tail_entry [lrange $last 1 2]
        set order [nearest_walk [lsearch -all -inline -not -exact $group $tail_entry] $from]
        lappend order [lindex $tail_entry 0]
    } else {
        set key "$chain,$step"
        set order [expr {[dict exists $members $key] ? [lmap entry [dict get $members $key] { lindex $entry 0 }] : {}}]
    }
    incr step

    if {[llength $order] && [lindex $order end] in $first_stages && [string match *dbBTerm $load]} {
        set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }
    if {![llength $order]} continue

    # The hop's load moves behind the last flop; an open chain ends on the scan output, whose tie cell goes.
    [[lindex $order 0] findITerm SI] connect $net
    for {set i 1} {$i < [llength $order]} {incr i} {
        [[lindex $order $i] findITerm SI] connect [qn_net [lindex $order [expr {$i - 1}]]]
    }
    set tail [qn_net [lindex $order end]]
    set old [$load getNet]
    $load disconnect
    $load connect $tail
    if {$old ne "NULL" && $old ne $net} {
        set iterms [$old getITerms]
        if {[llength $iterms] == 1} {
            set driver [[lindex $iterms 0] getInst]
            # Synthesis may drive the tied output through a buffer of its own, which goes too.
            if {[regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
            odb::dbNet_destroy $old
        }
    }
    puts "chain $chain hop $step: [llength $order] flops"
}

save_stage 6_stitch
