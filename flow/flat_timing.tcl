source flow/common.tcl
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
    error "flat timing runs at SS (setup) or FF (hold), not $corner"
}
set side [dict get {SS max FF min} $corner]
set check [dict get {SS setup FF hold} $corner]
set signoff build/signoff
set out $build/flat
file mkdir $out

# PARTITIONS
# Each hardened block of the level by instance, with the level whose netlist and parasitics it takes.
set partitions {}
if {$level eq "nnp_tile"} {
    set partitions {u_lane0 nnp_lane u_lane1 nnp_lane u_lane2 nnp_lane u_lane3 nnp_lane u_desc nnp_desc}
}

# LIBRARIES AT ONE CORNER
# The SRAM views are typical only, so the same files stand in at SS and FF.
set srams {fakeram_256x128 fakeregfile_64x64 fakeram7_64x256 fakeram7_128x64}
foreach file [cell_libraries $corner] {
    read_liberty $file
}
foreach sram $srams {
    read_liberty $libdir/$sram.lib
}
read_lef $tech_lef
foreach file $cell_lefs {
    read_lef $file
}
foreach sram $srams {
    read_lef $platform/lef/$sram.lef
}

# NETLISTS
# The partitions are linked as their final netlists, never as their abstracts. The hierarchy is kept,
# because a partition's parasitics can be read under its instance only at a module boundary.
foreach name [lsort -unique [dict values $partitions]] {
    read_verilog $signoff/$name/layout/final.v
}
read_verilog $signoff/$level/layout/final.v
link_design -hier $level

# PARASITICS
read_spef $signoff/$level/parasitics/$corner.spef
dict for {instance name} $partitions {
    read_spef -path $instance $signoff/$name/parasitics/$corner.spef
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival at the registers, so the SDC is read after the
# parasitics, with the tree taken as built.
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# SLACK
# The port budgets count from the mean clock arrival at the registers, which in the flat netlist lies
# inside the partitions' trees and later than at the top. Paths from and to ports are judged by
# sign-off at each level, so they are only counted here, and WNS and TNS are those between registers.
set registers [all_registers]
set wns [get_property [lindex [find_timing_paths -path_delay $side -from $registers -to $registers -sort_by_slack] 0] slack]
set tns 0.0
set failing 0
set failing_in [dict create]
set worst_in [dict create]
foreach end [find_timing_paths -path_delay $side -from $registers -to $registers -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$slack >= 0} continue
    incr failing
    set tns [expr {$tns + $slack}]
    set head [lindex [split [get_full_name [get_property $end endpoint]] /] 0]
    set where [expr {[dict exists $partitions $head] ? $head : $level}]
    dict incr failing_in $where
    if {![dict exists $worst_in $where] || $slack < [dict get $worst_in $where]} {
        dict set worst_in $where $slack
    }
}
puts [format "flat %s %s at %s between registers: WNS %.1f ps, TNS %.1f ps, %d endpoints failing" \
    $level $check $corner $wns $tns $failing]
foreach where [lsort [dict keys $failing_in]] {
    puts [format "flat   endpoints failing in %-9s %6d, worst %.1f ps" $where [dict get $failing_in $where] \
        [dict get $worst_in $where]]
}
set port_ends [concat \
    [find_timing_paths -path_delay $side -from [all_inputs] -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] \
    [find_timing_paths -path_delay $side -to [all_outputs] -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
set port_failing 0
set port_worst 0.0
foreach end $port_ends {
    set slack [get_property $end slack]
    if {$slack < 0} {
        incr port_failing
        set port_worst [expr {min($port_worst, $slack)}]
    }
}
puts [format "flat %s %s at %s on port paths, judged by sign-off: %d endpoints under 0, worst %.1f ps" \
    $level $check $corner $port_failing $port_worst]

report_checks -path_delay $side -from $registers -to $registers -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $out/$corner.paths.rpt

# PATHS ACROSS THE BOUNDARIES
# The boundary is the pins of the partitions, or for a level alone its own ports. A pin's region is
# the partition that holds it, else the level.
proc region {pin} {
    global partitions level
    set head [lindex [split [get_full_name $pin] /] 0]
    if {[dict exists $partitions $head]} {
        return $head
    }
    if {![dict size $partitions] && [get_property $pin is_port]} {
        return ports
    }
    return $level
}

set boundary {}
dict for {instance name} $partitions {
    lappend boundary {*}[get_pins $instance/*]
}
if {![dict size $partitions]} {
    set boundary [get_ports *]
}
set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 100000 -endpoint_path_count 1 \
    -sort_by_slack]
set worst {}
foreach end $ends {
    set from [region [get_property $end startpoint]]
    set to [region [get_property $end endpoint]]
    if {![dict exists $worst "$from $to"]} {
        dict set worst "$from $to" $end
    }
}
puts [format "flat %s %s across boundaries, the worst of %d paths for each pair:" $level $check [llength $ends]]
foreach {pair end} $worst {
    puts [format "flat   %-9s to %-9s %8.1f ps  %s" {*}$pair [get_property $end slack] \
        [get_full_name [get_property $end endpoint]]]
}
file delete $out/$corner.crossing.rpt
foreach end [dict values $worst] {
    report_checks -path_delay $side -from [get_property $end startpoint] -to [get_property $end endpoint] \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $out/$corner.crossing.rpt
}

# B0 STEP
# Rows for the target check, each under the level that would be changed: hold endpoints between
# registers at FF within 10 ps (the 5 ps of the B0 uncertainty step and the 5 ps that flat timing reads
# worse than a block alone), and data nets at SS whose transition exceeds the 110 ps of B0, by their
# driver.
proc owner {pin} {
    global partitions level
    set name [get_full_name $pin]
    set head [lindex [split $name /] 0]
    if {[dict exists $partitions $head]} {
        return [list [dict get $partitions $head] [string range $name [string length $head/] end]]
    }
    return [list $level $name]
}

set rows {}
if {$corner eq "FF"} {
    foreach end [find_timing_paths -path_delay min -from $registers -to $registers -slack_max 10 \
            -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $end endpoint]
        set slack [get_property $end slack]
        set key [get_full_name $pin]
        if {![dict exists $rows $key] || $slack < [lindex [dict get $rows $key] 2]} {
            dict set rows $key [list {*}[owner $pin] $slack]
        }
    }
} else {
    set loads [concat [get_pins -hierarchical -filter "direction == input" *] \
        [get_ports -filter "direction == output" *]]
    foreach pin $loads {
        if {[get_property $pin is_hierarchical]} continue
        set slew [get_property $pin slew_max]
        if {$slew <= 110 || [llength [get_property $pin clocks]]} continue
        set driver [lindex [sta::net_driver_pins [get_property $pin net]] 0]
        set key [get_full_name $driver]
        if {![dict exists $rows $key] || $slew > [lindex [dict get $rows $key] 2]} {
            dict set rows $key [list {*}[owner $driver] $slew]
        }
    }
}
set tsv [open $out/$corner.b0.tsv w]
set columns [dict get {SS {level driver flat_name slew_ps} FF {level endpoint flat_name slack_ps}} $corner]
puts $tsv [join $columns \t]
foreach key [lsort [dict keys $rows]] {
    lassign [dict get $rows $key] owner name value
    puts $tsv [join [list $owner $name $key [format %.2f $value]] \t]
}
close $tsv
puts [format "flat %s B0 step at %s: %d %s" $level $corner [dict size $rows] \
    [dict get {SS "data nets above 110 ps" FF "hold endpoints under 10 ps"} $corner]]

# VERDICT
# A miss passes while signoff/pending holds a row LEVEL/flat_timing with its reason.
set reason ""
if {[file exists signoff/pending]} {
    set pending [open signoff/pending]
    foreach line [split [read $pending] \n] {
        if {[regexp {^\s*(\S+)\s+(.*\S)} $line -> key text] && $key eq "$level/flat_timing"} {
            set reason $text
        }
    }
    close $pending
}
if {$wns >= 0} {
    puts "flat $level $check at $corner: PASS"
} elseif {$reason ne ""} {
    puts "flat $level $check at $corner: OPEN ($reason)"
} else {
    puts "flat $level $check at $corner: FAIL"
    exit 1
}
