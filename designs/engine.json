{
  "top": "rajgir_engine",
  "files": [
    "rtl/rajgir_pkg.sv",
    "rtl/rajgir_engine.sv",
    "rtl/b_feeder.sv",
    "rtl/a_ingress.sv",
    "rtl/chain_feeder.sv",
    "rtl/bank_ctrl.sv",
    "rtl/axi_reader.sv",
    "rtl/record_arbiter.sv",
    "rtl/round_robin.sv",
    "rtl/spill_store.sv",
    "rtl/c_collector.sv",
    "rtl/apb_regs.sv",
    "rtl/core_regs.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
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
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "prst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "engine_tb",
    "files": [
      "tb/engine_model.sv",
      "tb/engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=random",
      "+test=fold",
      "+test=axi",
      "+test=errors",
      "+test=reset",
      "+test=apb",
      "+test=backpressure",
      "+test=reused",
      "+test=sustained",
      "+test=outside_b10",
      "+test=outside_long",
      "+test=stride"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rajgir_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "rajgir_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_products_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
