{
  "top": "ffe_top",
  "files": [
    "rtl/ffe_pkg.sv",
    "rtl/ffe_clock_gate.sv",
    "rtl/ffe_sync_bit.sv",
    "rtl/ffe_reset_sync.sv",
    "rtl/ffe_tile_select.sv",
    "rtl/ffe_tile_sum.sv",
    "rtl/ffe_tile_quant.sv",
    "rtl/ffe_tile.sv",
    "rtl/ffe_prbs.sv",
    "rtl/ffe_feeder.sv",
    "rtl/ffe_sram_pattern.sv",
    "rtl/ffe_pattern.sv",
    "rtl/ffe_sram_capture.sv",
    "rtl/ffe_capture.sv",
    "rtl/ffe_slot_map.sv",
    "rtl/ffe_coef.sv",
    "rtl/ffe_training.sv",
    "rtl/ffe_ring_node.sv",
    "rtl/ffe_ring_bridge.sv",
    "rtl/ffe_regs.sv",
    "rtl/ffe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ffe_tb",
    "files": [
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram7_256x256.v",
      "tb/models/icg_cell.v",
      "tb/ffe_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=precode",
      "+test=prbs",
      "+test=pattern",
      "+test=training",
      "+test=commit",
      "+test=ring",
      "+test=capture",
      "+test=reset_main",
      "+test=reset_ring",
      "+test=counters"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ffe_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x256", "ffe_tile"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/ffe_top_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["FPGA separable-convolution accelerator paper, accumulator design section"]}
}
