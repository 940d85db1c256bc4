{
  "top": "nnp_tile",
  "files": [
    "rtl/common/nnp_sram_256x128.sv",
    "rtl/common/nnp_regfile_64x64.sv",
    "rtl/common/nnp_sram_64x256.sv",
    "rtl/common/nnp_sram_128x64.sv",
    "rtl/common/nnp_sync.sv",
    "rtl/common/nnp_clock_gate.sv",
    "rtl/lane/*.sv",
    "rtl/desc/*.sv",
    "rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nnp_tile_tb",
    "files": [
      "tb/nnp_tb_mcast.sv",
      "tb/nnp_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=overflow +seed=2",
      "+test=stalls +seed=3",
      "+test=axi +seed=4",
      "+test=core_reset +seed=5",
      "+test=axi_reset +seed=6",
      "+test=param_change +seed=7",
      "+test=lane_edge +seed=8",
      "+test=write_first +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nnp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "nnp_desc",
    "nnp_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nnp_tile/settings.tcl",
    "sdc": [
      "constraints/nnp_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "atom_cycles_at_16_columns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
