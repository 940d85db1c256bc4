source flow/common.tcl
set out [expr {[info exists ::env(ROUTE_REPORT_DIR)] ? $::env(ROUTE_REPORT_DIR) : $build}]
file mkdir $out

# STAGE
# The last stage whose databases run in order from the floorplan on. A database left by an earlier run
# is older than the one it was made from, and it is passed over with all that follows it. A level whose
# build stopped is reported on the stage it reached. ROUTE_STAGE names a stage by hand.
set stages {1_floorplan 2_pins 3_pdn 4_scan 5_gplace 6_stitch 7_dplace 8_cts 9_groute 10_droute 11_repair}
set stage ""
set made 0
foreach name $stages {
    set file $build/$name.odb
    if {![file exists $file] || [file mtime $file] < $made} break
    set made [file mtime $file]
    set stage $name
}
if {[info exists ::env(ROUTE_STAGE)]} {
    set stage $::env(ROUTE_STAGE)
}
if {$stage ni $stages} {
    error "$level has no stage to report on"
}
set routed [expr {$stage in {10_droute 11_repair}}]
set previous [lindex $stages [expr {[lsearch $stages $stage] - 1}]]
puts "route report of $level on $stage"

load_corners $stage [expr {[lsearch $stages $stage] >= [lsearch $stages 8_cts]}]
set_thread_count $route_threads
set block [ord::get_db_block]
set counts [dict create]

# TIMING ON EXTRACTED WIRES
# Extraction refuses a layout whose wires short or stop open. Its slacks are then taken on wires
# estimated from the placement, and the report says so. A corner without a constrained path gives no
# slack at all, which is a fault of the report.
set timing [dict create setup_wns unknown setup_tns unknown hold_wns unknown]
set parasitics none
if {!$routed} {
    puts "no timing on extracted wires: $stage is not routed"
} elseif {[catch {extract_routed $out/route_report.spef} message]} {
    puts "no timing on extracted wires: $message"
    estimate_parasitics -placement
    set parasitics estimated
} else {
    set parasitics extracted
}
if {$parasitics ne "none"} {
    set setup [worst_slack -max -corner SS]
    set hold [worst_slack -min -corner FF]
    if {abs($setup) > 1e6 || abs($hold) > 1e6} {
        error "no constrained path: setup slack $setup, hold slack $hold"
    }
    dict set timing setup_wns [format %.2f $setup]
    dict set timing setup_tns [format %.2f [total_negative_slack -max -corner SS]]
    dict set timing hold_wns [format %.2f $hold]
    report_checks -path_delay max -corner SS -format end -group_path_count 5
    report_checks -path_delay min -corner FF -format end -group_path_count 5
}

# PLANTED FAULTS
# ROUTE_PLANT names a script that breaks the loaded layout after timing, so that the counts below are
# seen to find each fault. It serves the check's own case and is never set in a build.
if {[info exists ::env(ROUTE_PLANT)]} {
    puts "planting the faults of $::env(ROUTE_PLANT)"
    source $::env(ROUTE_PLANT)
}

# UNCONSTRAINED
# Every group that check_setup flags counts with its size: endpoints, ports, clocks and loops alike. Its
# lists are indented, and any other line fails the report. Once the tree is built, the timer lists an
# input port that drives nothing among the unconstrained endpoints (the AXI byte offsets at the top),
# although no path ends there. Such a port is named and not counted.
with_output_to_variable text {
    check_setup -verbose
}
puts -nonewline $text
set count 0
set group ""
foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> found group]} {
        if {$group ne "unconstrained endpoints"} {
            incr count $found
        }
    } elseif {$group eq "unconstrained endpoints" && [regexp {^\s+(\S+)$} $line -> name]} {
        set port [get_ports -quiet $name]
        set net [expr {$port eq "" ? "" : [get_nets -quiet -of_objects $port]}]
        set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net]}]
        if {$port ne "" && [get_property $port direction] eq "input" && [llength $loads] == 0} {
            puts "not counted: $name is an input that drives nothing"
        } else {
            incr count
        }
    } elseif {$line ne "" && ![string match " *" $line]} {
        error "check_setup gave a line that is not counted: $line"
    }
}
dict set counts unconstrained $count

# PLACEMENT AND MACROS
# check_placement stops with an error where it finds faults, and each of its checks gives its count.
# Faults of standard cells count here too.
set failed [catch {
    with_output_to_variable text {
        check_placement -verbose
    }
} message]
puts -nonewline $text
set count 0
foreach line [split $text \n] {
    if {[regexp {check failed \((\d+)\)} $line -> found]} {
        incr count $found
    }
}
if {$failed && $count == 0} {
    if {![string match *DPL-0033* $message]} {
        error "check_placement: $message"
    }
    set count 1
}

set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} {
        puts "macro [$inst getName] is not placed"
        incr count
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "macro [$inst getName] reaches outside the die"
        incr count
    }
    lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [lindex $macros $i] name x0 y0 x1 y1
    foreach other [lrange $macros [expr {$i + 1}] end] {
        lassign $other other_name u0 v0 u1 v1
        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
            puts "macro $name overlaps $other_name"
            incr count
        }
    }
}
dict set counts illegal_macros $count

# SUPPLY PINS
# Each supply pin must be on its net, and each supply net must reach every shape it has.
set supply_net {POWER VDD GROUND VSS}
set supply_pins [dict create]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {![dict exists $supply_pins $cell]} {
        set pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                lappend pins [$mterm getName] [dict get $supply_net [$mterm getSigType]]
            }
        }
        dict set supply_pins $cell $pins
    }
    foreach {pin want} [dict get $supply_pins $cell] {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [$net getName] ne $want} {
            if {$count < 20} {
                puts "supply pin [$inst getName]/$pin is not on $want"
            }
            incr count
        }
    }
}
if {$stage ni {1_floorplan 2_pins}} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} connected] || !$connected} {
            puts "supply net $net is not in one piece: $connected"
            incr count
        }
    }
}
dict set counts unconnected_supply $count

# UNROUTED NETS
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        if {$count < 20} {
            puts "net [$net getName] has no wire"
        }
        incr count
    }
}
dict set counts unrouted_nets $count

# ROUTER MARKERS
# A marker file older than the database that the stage read is left from an earlier run. An empty file
# means a clean route, and any line that is neither a marker nor indented under one fails the report.
# ROUTE_MARKERS names a marker file by hand.
if {[info exists ::env(ROUTE_MARKERS)]} {
    set markers $::env(ROUTE_MARKERS)
} elseif {$routed} {
    set markers $build/$stage.drc.rpt
    if {![file exists $markers]} {
        error "$markers is missing"
    }
    if {[file mtime $markers] < [file mtime $build/$previous.odb]} {
        error "$markers is older than $build/$previous.odb"
    }
} else {
    set markers ""
}
if {$markers eq ""} {
    dict set counts router_violations unknown
} else {
    set source [open $markers]
    set count 0
    foreach line [split [read $source] \n] {
        if {[string match "violation type: *" $line]} {
            incr count
        } elseif {$line ne "" && ![string match "\[ \t\]*" $line]} {
            error "$markers has a line that is not counted: $line"
        }
    }
    close $source
    dict set counts router_violations $count
}

# CONSTRAINTS THAT MATCH NOTHING
# The constraints are read a second time with each get_* command wrapped. A call written in the file
# counts where it keeps nothing or warns, as a list with one stray name does, and so does any other
# warning of the read. The timer's own commands call get_* with -quiet, and helper procs call it too:
# only a call that is the command of its frame, at the depth of the file's lines, is the file's own. A
# name that cannot exist is asked for on the first line: it must count, and it gives that depth.
# ROUTE_PLANT_SDC adds the planted constraints of the check's own case.
set sdc $out/route_report.sdc
set file [open $sdc w]
puts $file "get_ports route_report_probe"
set names [list constraints/$level.func.sdc]
if {[info exists ::env(ROUTE_PLANT_SDC)]} {
    lappend names $::env(ROUTE_PLANT_SDC)
}
foreach name $names {
    set source [open $name]
    puts -nonewline $file [read $source]
    close $source
}
close $file

set calls {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs} {
    rename ::$command ::route_report_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        with_output_to_variable text {
            set found [uplevel 1 [list ::route_report_COMMAND {*}$args]]
        }
        set frame [info frame -1]
        set own [expr {[dict exists $frame cmd] && [regexp {^\s*COMMAND(\s|$)} [dict get $frame cmd]]}]
        lappend ::calls [list [info level] $own [concat COMMAND $args] [expr {[llength $found] == 0}] [string trim $text]]
        return $found
    }]
}
set failed [catch {
    with_output_to_variable text {
        read_sdc $sdc
    }
} message]
if {$failed} {
    error "$sdc cannot be read again: $message"
}
lassign [lindex $calls 0] depth own call empty warning
if {$call ne "get_ports route_report_probe" || !$own || !$empty || $warning eq ""} {
    error "the probe of $sdc did not count: [lindex $calls 0]"
}
set count 0
foreach record [lrange $calls 1 end] {
    lassign $record call_depth own call empty warning
    if {$call_depth == $depth && $own && ($empty || $warning ne "")} {
        puts "$call keeps nothing or warns: $warning"
        incr count
    } elseif {$warning ne ""} {
        puts $warning
    }
}
foreach line [split $text \n] {
    if {[string match {\[WARNING*} $line]} {
        puts "the constraints warn: $line"
        incr count
    }
}
dict set counts unmatched_constraints $count

# REPORT
set lines [list "level $level" "stage $stage" "parasitics $parasitics"]
foreach key {unconstrained unmatched_constraints illegal_macros unconnected_supply unrouted_nets router_violations} {
    lappend lines "$key [dict get $counts $key]"
}
dict for {key value} $timing {
    lappend lines "$key $value"
}
set report [open $out/route_report.txt.part w]
puts $report [join $lines \n]
close $report
file rename -force $out/route_report.txt.part $out/route_report.txt
puts [join $lines \n]
