{
  "top": "avesta_edr",
  "files": [
    "rtl/avesta_edr.sv",
    "rtl/edr_apb_bridge.sv",
    "rtl/edr_blend.sv",
    "rtl/edr_clock_gate.sv",
    "rtl/edr_edge_detect.sv",
    "rtl/edr_fill_control.sv",
    "rtl/edr_gather.sv",
    "rtl/edr_interp.sv",
    "rtl/edr_line_buffer.sv",
    "rtl/edr_reference_window.sv",
    "rtl/edr_regs.sv",
    "rtl/edr_reset_sync.sv",
    "rtl/edr_sram_256x128.sv",
    "rtl/edr_sram_256x64.sv",
    "rtl/edr_stripe_control.sv",
    "rtl/edr_sync.sv",
    "rtl/edr_vector_select.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "avesta_edr_tb",
    "files": [
      "tb/edr_model.sv",
      "tb/edr_stimulus.sv",
      "tb/edr_bench.sv",
      "tb/avesta_edr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=vectors",
      "+test=moving",
      "+test=fill",
      "+test=errors",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=no_prefill"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/edr_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_clocks",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
