set level $::env(LEVEL)
set build build/$level
source flow/platform.tcl
source flow/$level/settings.tcl
source tools/layout.tcl

# VIEWS
proc read_libraries {} {
    global macro_libs
    foreach file [cell_libraries SS] {
        read_liberty $file
    }
    foreach file $macro_libs {
        read_liberty $file
    }
}

proc read_physical {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach file [concat $cell_lefs $macro_lefs] {
        read_lef $file
    }
}

# STAGES
proc load_stage {stage} {
    global build level platform dont_use_cells
    read_libraries
    read_db $build/$stage.odb
    read_sdc constraints/$level.func.sdc
    source $platform/setRC.tcl
    set_dont_use $dont_use_cells
}

# Slow and fast corners in one session, for the repairs after the clock tree. The SRAM views are
# typical only and stand in both. A partition's view is the one written for the corner.
proc load_corners {stage {tree_built 0}} {
    global build level platform dont_use_cells macro_libs
    set ::corners {SS FF}
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach file [cell_libraries $corner] {
            read_liberty -corner $corner $file
        }
        foreach file $macro_libs {
            read_liberty -corner $corner [regsub {\.SS\.lib$} $file .$corner.lib]
        }
    }
    read_db $build/$stage.odb
    set ::clock_tree_built $tree_built
    read_sdc constraints/$level.func.sdc
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $platform/setRC.tcl
    set_dont_use $dont_use_cells
}

# Extraction on routed wires. The rules file carries no via resistance, so the cut layers take the
# kit's values, the same that the estimates use (setRC.tcl gives them in kilohms). The timer reads the
# result back from SPEF, for every corner that is loaded.
# With faults set, a route that still has shorts is extracted as it stands.
proc extract_routed {spef {faults 0}} {
    global platform open_extraction
    set cuts {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
    if {$open_extraction && !$faults} {
        extract_in_openroad $spef $cuts
    } else {
        set tech [ord::get_db_tech]
        foreach {cut ohms} $cuts {
            [$tech findLayer $cut] setResistance $ohms
        }
        define_process_corner -ext_model_index 0 X
        set options [list -ext_model_file $platform/rcx_patterns.rules]
        if {$faults} {
            lappend options -allow_connection_faults
        }
        extract_parasitics {*}$options
        write_spef $spef
    }
    if {[info exists ::corners]} {
        foreach corner $::corners {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }

    # Port budgets count from the mean clock arrival, which the constraints take when they are read.
    # Read on estimated wires, it was 46 ps off at a lane's port registers, so they are read again.
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        read_sdc constraints/$::level.func.sdc
        set_propagated_clock [all_clocks]
    }
}

# The same extraction in OpenROAD, from the layout written as DEF. OpenROAD's extractor reads a long
# straight run as one resistor with its coupling at the far end, as sign-off does, and so reads the top's
# long channel wires slower than the layout tool's own (-7.8 ps against +5.5 ps on one path).
proc extract_in_openroad {spef cuts} {
    global platform tech_lef cell_lefs macro_lefs
    set def [file rootname $spef].extract.def
    write_def $def
    set script [open [file rootname $spef].extract.tcl w]
    puts $script "read_lef $tech_lef"
    foreach file [concat $cell_lefs $macro_lefs] {
        puts $script "read_lef $file"
    }
    puts $script "read_def $def"
    puts $script "foreach {cut ohms} {$cuts} { \[\[ord::get_db_tech\] findLayer \$cut\] setResistance \$ohms }"
    puts $script "define_process_corner -ext_model_index 0 X"
    puts $script "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
    puts $script "write_spef $spef"
    close $script
    exec openroad -no_splash -no_init -threads 4 -exit [file rootname $spef].extract.tcl > [file rootname $spef].extract.log 2>@1
    file delete $def
}

# Markers in a router report.
proc marker_count {report} {
    set source [open $report]
    set count [regexp -all -line {^violation type: } [read $source]]
    close $source
    return $count
}

proc save_stage {stage} {
    global build
    # A buffer inserted at a port's old driver can keep the port's name for an inner net. In a netlist
    # written from the database that net would then be the port, with a second driver.
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$block findNet $name]
        if {$net eq "NULL" || [$bterm getNet] eq $net} continue
        $net rename "[string map {[ _ ] _} $name]inner"
        puts "net $name renamed [$net getName], since it does not carry the port"
    }
    write_db $build/$stage.odb
    write_def $build/$stage.def
}

# QUERIES
# Names of the instances of one cell, in dictionary order.
proc instances_of {cell} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $cell} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

# GEOMETRY
# Area of the union of boxes {x0 y0 x1 y1}, each clipped to the clip box.
proc union_area {boxes clip} {
    lassign $clip cx0 cy0 cx1 cy1
    set clipped {}
    set xs [list $cx0 $cx1]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {max($x0, $cx0)}]
        set y0 [expr {max($y0, $cy0)}]
        set x1 [expr {min($x1, $cx1)}]
        set y1 [expr {min($y1, $cy1)}]
        if {$x1 <= $x0 || $y1 <= $y0} continue
        lappend clipped [list $x0 $y0 $x1 $y1]
        lappend xs $x0 $x1
    }
    set xs [lsort -real -unique $xs]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set left [lindex $xs $i]
        set right [lindex $xs [expr {$i + 1}]]
        set spans {}
        foreach box $clipped {
            lassign $box x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} {
                lappend spans [list $y0 $y1]
            }
        }
        set covered 0.0
        set top -1e9
        foreach span [lsort -real -index 0 $spans] {
            lassign $span y0 y1
            set y0 [expr {max($y0, $top)}]
            if {$y1 > $y0} {
                set covered [expr {$covered + $y1 - $y0}]
            }
            set top [expr {max($top, $y1)}]
        }
        set area [expr {$area + $covered * ($right - $left)}]
    }
    return $area
}

proc snap {value step} {
    expr {round(ceil($value / $step - 1e-9)) * $step}
}
