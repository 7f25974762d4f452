{
  "top": "ffe_tile",
  "files": [
    "rtl/ffe_pkg.sv",
    "rtl/ffe_clock_gate.sv",
    "rtl/ffe_tile_select.sv",
    "rtl/ffe_tile_sum.sv",
    "rtl/ffe_tile_quant.sv",
    "rtl/ffe_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "ffe_tile_tb",
    "files": [
      "tb/models/icg_cell.v",
      "tb/ffe_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ffe_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ffe_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA separable-convolution accelerator paper, accumulator design section"
    ]
  }
}
