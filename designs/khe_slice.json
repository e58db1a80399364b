{
  "top": "khe_slice",
  "files": [
    "rtl/khe_config_pkg.sv",
    "rtl/khe_hash_pkg.sv",
    "rtl/khe_clock_gate.sv",
    "rtl/khe_sram_256x64.sv",
    "rtl/khe_sram_256x128.sv",
    "rtl/khe_lane_fifo.sv",
    "rtl/khe_input_queue.sv",
    "rtl/khe_hash.sv",
    "rtl/khe_pred_filter.sv",
    "rtl/khe_valid_table.sv",
    "rtl/khe_stash.sv",
    "rtl/khe_write_buffer.sv",
    "rtl/khe_kick_engine.sv",
    "rtl/khe_visited_set.sv",
    "rtl/khe_frontier_fifo.sv",
    "rtl/khe_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "khe_tb",
    "files": [
      "rtl/khe_sync.sv",
      "rtl/khe_reset_sync.sv",
      "rtl/khe_reset_ctrl.sv",
      "rtl/khe_gated_register.sv",
      "rtl/khe_skid_buffer.sv",
      "rtl/khe_slice_hash.sv",
      "rtl/khe_ingress.sv",
      "rtl/khe_dispatch.sv",
      "rtl/khe_spine_stage.sv",
      "rtl/khe_config_stage.sv",
      "rtl/khe_egress_merge.sv",
      "rtl/khe_engine_ctrl.sv",
      "rtl/khe_counters.sv",
      "rtl/khe_core_regs.sv",
      "rtl/khe_cdc_core.sv",
      "rtl/khe_cdc_fabric.sv",
      "rtl/khe_ahb_slave.sv",
      "rtl/khe_fabric_regs.sv",
      "rtl/khe_top.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/khe_tb_pkg.sv",
      "tb/khe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle_latency",
      "+test=duplicates",
      "+test=overflow",
      "+test=predicates",
      "+test=backpressure",
      "+test=query_start",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset +seed=2"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.g_slice[0].u_slice"
  },
  "spec": "doc/specification.rst",
  "model": "model/khe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/khe_slice/config.mk",
    "sdc": [
      "constraints/khe_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
