# STRIP FILL
# The strips that partial blockages keep free for the wires at SRAM pins and at the band hold no
# cells, and an empty strip cuts its rows' n-well into pieces that have no tap (1,168 of them in
# nnp_desc). Once the last route is done, the blockages are removed and the strips get plain fillers,
# which carry only the rails that the rows already have, so the wires stay as they are.
proc fill_strips {} {
    global fill_cells
    set block [ord::get_db_block]
    set count 0
    foreach blockage [$block getBlockages] {
        set density [$blockage getMaxDensity]
        if {[$blockage isSoft] || $density <= 0 || $density >= 100} continue
        odb::dbBlockage_destroy $blockage
        incr count
    }
    puts "partial blockages removed before the strip fill: $count"
    if {$count > 0} {
        filler_placement [lsearch -all -inline -glob $fill_cells FILLER*]
        check_placement -verbose
    }
}
