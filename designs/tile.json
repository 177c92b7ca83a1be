{
  "top": "rajgir_tile",
  "files": [
    "rtl/rajgir_pkg.sv",
    "rtl/rajgir_tile.sv",
    "rtl/chain_input.sv",
    "rtl/index_mapper.sv",
    "rtl/merge_chain.sv",
    "rtl/fold_control.sv",
    "rtl/result_port.sv",
    "rtl/spill_port.sv",
    "rtl/rbus_stage.sv",
    "rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tile_tb",
    "files": [
      "tb/engine_model.sv",
      "tb/tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=chain_hazards",
      "+test=fold_rules",
      "+test=replay_boundary",
      "+test=latency",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rajgir_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
