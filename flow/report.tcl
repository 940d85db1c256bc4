source flow/common.tcl
load_stage 7_dplace
estimate_parasitics -placement

# TIMING AT SS
set report $build/7_dplace.timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
set summary [open $build/7_dplace.summary.rpt w]
puts $summary [format "setup_wns %.1f" [worst_slack -max]]
puts $summary [format "setup_tns %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ideal %.1f" [worst_slack -min]]
close $summary
report_checks -path_delay max -group_path_count 200 -format end > $build/7_dplace.ends.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $build/7_dplace.summary.rpt
check_setup -verbose >> $build/7_dplace.summary.rpt

# CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 slvt 0 flops 0 area 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    dict incr counts cells
    if {[string match *_SL [$master getName]]} {
        dict incr counts slvt
    }
    if {[string match SDF* [$master getName]]} {
        dict incr counts flops
    }
    dict set counts area [expr {[dict get $counts area] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set summary [open $build/7_dplace.summary.rpt a]
dict for {key value} $counts {
    puts $summary "$key $value"
}
puts $summary [format "slvt_share %.3f" [expr {double([dict get $counts slvt]) / [dict get $counts cells]}]]
close $summary
