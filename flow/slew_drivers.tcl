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

proc next_size {cell} {
    global dont_use_cells
    if {![regexp {^(.*)x(\d+)(p\d+)?(_ASAP7_75t_.*)$} $cell -> kind whole fraction suffix]} {
        return ""
    }
    set drive [expr {$whole + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]")}]
    set best ""
    set best_drive 1e9
    foreach master [get_lib_cells -quiet */${kind}x*${suffix}] {
        set name [get_name $master]
        if {![regexp {^.*x(\d+)(p\d+)?_ASAP7} $name -> other_whole other_fraction]} continue
        set other [expr {$other_whole + ($other_fraction eq "" ? 0 : "0.[string range $other_fraction 1 end]")}]
        set barred 0
        foreach pattern $dont_use_cells {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred && $other > $drive && $other < $best_drive} {
            set best $name
            set best_drive $other
        }
    }
    return $best
}
