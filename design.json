{
  "top": "flameback_hdr",
  "files": [
    "rtl/flameback_hdr.sv",
    "rtl/fb_regs.sv",
    "rtl/fb_cfg_cdc.sv",
    "rtl/fb_seq.sv",
    "rtl/fb_norm_grad.sv",
    "rtl/fb_recip.sv",
    "rtl/fb_packet_gate.sv",
    "rtl/fb_seed.sv",
    "rtl/fb_relax.sv",
    "rtl/fb_relax_stream.sv",
    "rtl/fb_lane.sv",
    "rtl/fb_flow_out.sv",
    "rtl/fb_warp_merge.sv",
    "rtl/fb_infill.sv",
    "rtl/fb_sram_256x128.sv",
    "rtl/fb_sram_256x256.sv",
    "rtl/fb_sram_256x64.sv",
    "rtl/fb_clock_gate.sv",
    "rtl/fb_sync.sv",
    "rtl/fb_reset_sync.sv",
    "rtl/fb_axis_skid.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fb_tb",
    "files": [
      "tb/fb_model_pkg.sv",
      "tb/fb_bench_pkg.sv",
      "tb/fb_stream_source.sv",
      "tb/fb_stream_sink.sv",
      "tb/fb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=two_frame",
      "+test=malformed",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=backpressure",
      "+test=edges",
      "+test=registers",
      "+test=reciprocal",
      "+test=throughput"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fb_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/flameback_hdr_func.sdc"
    ]
  },
  "goal": {
    "figure": "iteration_overhead_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
