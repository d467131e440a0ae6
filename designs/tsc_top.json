{
  "top": "tsc_top",
  "files": [
    "rtl/tsc_pkg.sv",
    "rtl/tsc_bank_ram.sv",
    "rtl/tsc_bus_pipe.sv",
    "rtl/tsc_cfg_decode.sv",
    "rtl/tsc_clock_gate.sv",
    "rtl/tsc_ctx_ram.sv",
    "rtl/tsc_l1_arb.sv",
    "rtl/tsc_op_queue.sv",
    "rtl/tsc_op_xbar.sv",
    "rtl/tsc_refill_rob.sv",
    "rtl/tsc_reset_sync.sv",
    "rtl/tsc_rsp_buffer.sv",
    "rtl/tsc_rsp_lane.sv",
    "rtl/tsc_rsp_xbar.sv",
    "rtl/tsc_slice.sv",
    "rtl/tsc_slice_context.sv",
    "rtl/tsc_slice_encoder.sv",
    "rtl/tsc_slice_input_queue.sv",
    "rtl/tsc_slice_leading_one.sv",
    "rtl/tsc_slice_line_banks.sv",
    "rtl/tsc_slice_ray_state.sv",
    "rtl/tsc_slice_read_stage.sv",
    "rtl/tsc_slice_response.sv",
    "rtl/tsc_slice_spill.sv",
    "rtl/tsc_slice_working.sv",
    "rtl/tsc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "bus_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "bus_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsc_tb",
    "files": [
      "tb/tsc_tb_pkg.sv",
      "tb/tsc_ref_model.sv",
      "tb/tsc_l1_model.sv",
      "tb/tsc_bench.sv",
      "tb/tsc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=deep",
      "+test=config",
      "+test=invalid",
      "+test=reset_core",
      "+test=reset_both",
      "+test=backpressure",
      "+test=same_ray",
      "+test=review",
      "+test=codec",
      "+test=enable_guard"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tsc_ref_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "tsc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tsc_top/config.mk",
    "sdc": [
      "constraints/tsc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
