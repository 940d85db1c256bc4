# REPAIR PRICING
# laypnr's setup repair weighs period against cell area (1% of period against 1.2% of area by
# default) and stops there while ends still miss. A level that sets repair_area_per_period lets it
# buy more period for area, and has it close every end within reach as well.
proc repair_pricing {} {
    if {[info exists ::repair_area_per_period]} {
        set_opt_config -area_per_period $::repair_area_per_period -close_reachable 1
    }
}
