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

# CLOCK TREE
# LVT buffers, with the leaves kept sharper than the 90 ps limit on clock nets.
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_leaf_slew 60
set sram_clock_lead 40
set clock_min_layer M4                   ;# clock nets route from here up
set held_clock_cells {}                 ;# clock gates that the tree builder must leave in place

# REPAIR MARGINS
# Hold is kept 12 ps clear at FF so that the B0 step of 5 ps, and the 4 to 6 ps that flat timing reads
# worse than a block alone, stay inside the margin.
set setup_margin 5
set routed_setup_margin 10
set hold_margin 12
# Slew is repaired to within 25% of the 150 ps limit, which leaves few nets above the B0 limit of 110 ps.
set slew_margin 25
set max_wire_length 0                   ;# longest unbuffered wire before routing, um; 0 is no limit
set placement_effort normal             ;# effort of the stages from placement to global route
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Hold buffers beyond the margin on the routed wires are taken out. The earlier stages pad hold on
# estimated clock latencies, and a lane's port inputs kept four hold cells each that cost setup.
set trim_surplus_hold 1
# Routed wires are extracted in OpenROAD, as sign-off does: the layout tool's own extractor reads long
# wires faster, and the lane's flow read +14.0 ps where sign-off read -14.4 ps.
set open_extraction 1

# ROUTING
# M2 carries the cells' own pins and the rails' vias, so it gets less of its capacity.
set route_adjustment 0.20
set route_adjustment_m2 0.40
# The router's result depends on its thread count. Six is the count at which the lane was signed off
# and nnp_desc laid out.
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 6}]

# Each threshold flavour has its own fillers, since implants must not change inside a gap.
set fill_cells {}
foreach vt {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# B0 ECO
set b0_repair_transition 110           ;# aim for data nets, at most the B0 limit
set b0_upper_layers ""                  ;# layers for nets that miss behind a driver at its largest size
