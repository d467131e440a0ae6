{
  "top": "tsc_slice",
  "files": [
    "rtl/tsc_pkg.sv",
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
    "rtl/tsc_bank_ram.sv",
    "rtl/tsc_ctx_ram.sv",
    "rtl/tsc_clock_gate.sv",
    "rtl/tsc_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tsc_slice_tb",
    "files": [
      "tb/tsc_tb_pkg.sv",
      "tb/tsc_ref_model.sv",
      "tb/tsc_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=throughput",
      "+test=codec",
      "+test=spill",
      "+test=limit",
      "+test=config",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tsc_ref_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tsc_slice/config.mk",
    "sdc": [
      "constraints/tsc_slice_func.sdc"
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
