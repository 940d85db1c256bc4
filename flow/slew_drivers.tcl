# SLEW MISSES
# The cells that drive a net over its transition limit, read from the report. Sign-off checks slew on
# the scan enable's tree too, which the functional mode holds constant, so the count sets it free.
proc slew_drivers {} {
    unset_case_analysis [get_ports scan_en]
    with_output_to_variable text {
        report_check_types -max_slew -violators
    }
    set_case_analysis 0 [get_ports scan_en]
    set drivers {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set found [get_ports -quiet $name]
            if {$found eq ""} {
                error "no pin or port $name"
            }
            continue
        }
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            lappend drivers [get_full_name [get_cells -of_objects $driver]]
        }
    }
    return [lsort -unique $drivers]
}

# The next stronger cell of the same kind and threshold voltage. The kit has two families of buffers,
# plain (BUFx8) and with a larger output stage (BUFx12f): a cell steps within its own family, and from
# the strongest of the second to the next plain size above it.
proc next_size {cell} {
    global dont_use_cells
    if {![regexp {^(.*?)x(\d+)(p\d+)?(f?)(_ASAP7_75t_.*)$} $cell -> kind whole fraction family suffix]} {
        return ""
    }
    set drive [expr {$whole + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]")}]
    set best [dict create same "" other ""]
    set best_drive [dict create same 1e9 other 1e9]
    foreach master [get_lib_cells -quiet */${kind}x*${suffix}] {
        set name [get_name $master]
        if {![regexp {^(.*?)x(\d+)(p\d+)?(f?)_ASAP7} $name -> other_kind other_whole other_fraction other_family]} continue
        if {$other_kind ne $kind} continue
        set other [expr {$other_whole + ($other_fraction eq "" ? 0 : "0.[string range $other_fraction 1 end]")}]
        set barred 0
        foreach pattern $dont_use_cells {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        set key [expr {$other_family eq $family ? "same" : "other"}]
        if {!$barred && $other > $drive && $other < [dict get $best_drive $key]} {
            dict set best $key $name
            dict set best_drive $key $other
        }
    }
    if {[dict get $best same] ne "" || $family eq ""} {
        return [dict get $best same]
    }
    return [dict get $best other]
}
