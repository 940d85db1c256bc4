# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# LEF
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]

# LIBERTY
# LVT gives the flops and clock buffers. SLVT is offered for logic only, and its share is checked after
# placement. RVT sequential cells are read for the clock gate that the RTL instantiates, and barred.
proc cell_libraries {corner} {
    global libdir
    set files {}
    lappend files $libdir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
    lappend files $libdir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
    foreach vt {LVT SLVT} {
        lappend files $libdir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            lappend files $libdir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
    }
    return $files
}

# CELLS
set tap_cell TAPCELL_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* SDF* ICG*}

# Each plain flop and its scan twin. SDFH has only QN, like the plain flops.
set scan_twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
    DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
    DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
}
