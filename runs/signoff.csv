name,figure,value
nnp_lane,bench_cycles_per_atom,198
nnp_lane,bench_lane_columns,16
nnp_lane,cell_area_um2,7459.17
nnp_lane,core_area_um2,29551.4
nnp_lane,die_area_um2,30301
nnp_lane,excepted_endpoints,0
nnp_lane,exceptions,2
nnp_lane,hold_slack_ns,0.011512
nnp_lane,period_ns,0.678
nnp_lane,power_mw,85.2643
nnp_lane,setup_slack_ns,0.036973
nnp_lane,synth_cells,40291
nnp_lane,timed_endpoints,41814
nnp_lane,wire_length_um,390407
nnp_lane_b0,bench_cycles_per_atom,198
nnp_lane_b0,bench_lane_columns,16
nnp_lane_b0,cell_area_um2,7459.26
nnp_lane_b0,core_area_um2,29551.4
nnp_lane_b0,die_area_um2,30301
nnp_lane_b0,excepted_endpoints,0
nnp_lane_b0,exceptions,2
nnp_lane_b0,hold_slack_ns,0.00694
nnp_lane_b0,period_ns,0.678
nnp_lane_b0,power_mw,85.2646
nnp_lane_b0,setup_slack_ns,0.036973
nnp_lane_b0,synth_cells,40291
nnp_lane_b0,timed_endpoints,41814
nnp_lane_b0,wire_length_um,390405
nnp_tile,atom_cycles_at_16_columns,200
nnp_tile,bench_cycles_per_atom,200
nnp_tile,bench_lane_columns,16
nnp_tile,cell_area_um2,3386.26
nnp_tile,core_area_um2,238162
nnp_tile,die_area_um2,238162
nnp_tile,excepted_endpoints,18
nnp_tile,exceptions,8
nnp_tile,hold_slack_ns,0.011399
nnp_tile,max_delays_ns,0.3
nnp_tile,multicycles,3
nnp_tile,period_ns,0.678
nnp_tile,power_mw,784.626
nnp_tile,setup_slack_ns,0.010856
nnp_tile,synth_cells,8994
nnp_tile,timed_endpoints,27670
nnp_tile,wire_length_um,714601
nnp_tile_b0,atom_cycles_at_16_columns,200
nnp_tile_b0,bench_cycles_per_atom,200
nnp_tile_b0,bench_lane_columns,16
nnp_tile_b0,cell_area_um2,3388.38
nnp_tile_b0,core_area_um2,238162
nnp_tile_b0,die_area_um2,238162
nnp_tile_b0,excepted_endpoints,18
nnp_tile_b0,exceptions,8
nnp_tile_b0,hold_slack_ns,0.006454
nnp_tile_b0,max_delays_ns,0.3
nnp_tile_b0,multicycles,3
nnp_tile_b0,period_ns,0.678
nnp_tile_b0,power_mw,23.3169
nnp_tile_b0,setup_slack_ns,0.010898
nnp_tile_b0,synth_cells,8994
nnp_tile_b0,timed_endpoints,27670
nnp_tile_b0,wire_length_um,714663
