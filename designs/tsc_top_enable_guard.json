{
  "top": "tsc_top",
  "files": [
    "build/enable_guard/src/rtl/tsc_pkg.sv",
    "build/enable_guard/src/rtl/tsc_bank_ram.sv",
    "build/enable_guard/src/rtl/tsc_bus_pipe.sv",
    "build/enable_guard/src/rtl/tsc_cfg_decode.sv",
    "build/enable_guard/src/rtl/tsc_clock_gate.sv",
    "build/enable_guard/src/rtl/tsc_ctx_ram.sv",
    "build/enable_guard/src/rtl/tsc_l1_arb.sv",
    "build/enable_guard/src/rtl/tsc_op_queue.sv",
    "build/enable_guard/src/rtl/tsc_op_xbar.sv",
    "build/enable_guard/src/rtl/tsc_refill_rob.sv",
    "build/enable_guard/src/rtl/tsc_reset_sync.sv",
    "build/enable_guard/src/rtl/tsc_rsp_buffer.sv",
    "build/enable_guard/src/rtl/tsc_rsp_lane.sv",
    "build/enable_guard/src/rtl/tsc_rsp_xbar.sv",
    "build/enable_guard/src/rtl/tsc_slice.sv",
    "build/enable_guard/src/rtl/tsc_slice_context.sv",
    "build/enable_guard/src/rtl/tsc_slice_encoder.sv",
    "build/enable_guard/src/rtl/tsc_slice_input_queue.sv",
    "build/enable_guard/src/rtl/tsc_slice_leading_one.sv",
    "build/enable_guard/src/rtl/tsc_slice_line_banks.sv",
    "build/enable_guard/src/rtl/tsc_slice_ray_state.sv",
    "build/enable_guard/src/rtl/tsc_slice_read_stage.sv",
    "build/enable_guard/src/rtl/tsc_slice_response.sv",
    "build/enable_guard/src/rtl/tsc_slice_spill.sv",
    "build/enable_guard/src/rtl/tsc_slice_working.sv",
    "build/enable_guard/src/rtl/tsc_top.sv"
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
      "build/enable_guard/src/tb/tsc_tb_pkg.sv",
      "build/enable_guard/src/tb/tsc_ref_model.sv",
      "build/enable_guard/src/tb/tsc_l1_model.sv",
      "build/enable_guard/src/tb/tsc_bench.sv",
      "build/enable_guard/src/tb/tsc_tb.sv"
    ],
    "inc": [
      "build/enable_guard/src/tb"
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
  "model": "build/enable_guard/src/tb/tsc_ref_model.sv",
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
