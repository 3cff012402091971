{
  "top": "avesta_edr",
  "files": [
    "build/grade/src/rtl/avesta_edr.sv",
    "build/grade/src/rtl/edr_apb_bridge.sv",
    "build/grade/src/rtl/edr_blend.sv",
    "build/grade/src/rtl/edr_clock_gate.sv",
    "build/grade/src/rtl/edr_edge_detect.sv",
    "build/grade/src/rtl/edr_fill_control.sv",
    "build/grade/src/rtl/edr_gather.sv",
    "build/grade/src/rtl/edr_interp.sv",
    "build/grade/src/rtl/edr_line_buffer.sv",
    "build/grade/src/rtl/edr_reference_window.sv",
    "build/grade/src/rtl/edr_regs.sv",
    "build/grade/src/rtl/edr_reset_sync.sv",
    "build/grade/src/rtl/edr_sram_256x128.sv",
    "build/grade/src/rtl/edr_sram_256x64.sv",
    "build/grade/src/rtl/edr_stripe_control.sv",
    "build/grade/src/rtl/edr_sync.sv",
    "build/grade/src/rtl/edr_vector_select.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 0.909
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
      "build/grade/src/tb/edr_model.sv",
      "build/grade/src/tb/edr_stimulus.sv",
      "build/grade/src/tb/edr_bench.sv",
      "build/grade/src/tb/avesta_edr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +limited=1 +period_ns=0.909",
      "+test=edges",
      "+test=vectors",
      "+test=moving",
      "+test=fill",
      "+test=errors",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=no_prefill",
      "+test=limited",
      "+test=limited_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/grade/src/tb/edr_model.sv",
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
