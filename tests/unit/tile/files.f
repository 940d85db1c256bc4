rtl/common/nnp_sync.sv
rtl/common/nnp_clock_gate.sv
rtl/tile/nnp_tile_reset.sv
rtl/tile/nnp_tile_axi_slave.sv
rtl/tile/nnp_tile_regs.sv
rtl/tile/nnp_tile_atom_in.sv
rtl/tile/nnp_tile_force_out.sv
rtl/tile/nnp_tile_mcast.sv
rtl/tile/nnp_tile.sv
