{
  "top": "avesta_edr",
  "files": [
    "build/drop/src/rtl/avesta_edr.sv",
    "build/drop/src/rtl/edr_apb_bridge.sv",
    "build/drop/src/rtl/edr_blend.sv",
    "build/drop/src/rtl/edr_clock_gate.sv",
    "build/drop/src/rtl/edr_edge_detect.sv",
    "build/drop/src/rtl/edr_fill_control.sv",
    "build/drop/src/rtl/edr_gather.sv",
    "build/drop/src/rtl/edr_interp.sv",
    "build/drop/src/rtl/edr_line_buffer.sv",
    "build/drop/src/rtl/edr_reference_window.sv",
    "build/drop/src/rtl/edr_regs.sv",
    "build/drop/src/rtl/edr_reset_sync.sv",
    "build/drop/src/rtl/edr_sram_256x128.sv",
    "build/drop/src/rtl/edr_sram_256x64.sv",
    "build/drop/src/rtl/edr_stripe_control.sv",
    "build/drop/src/rtl/edr_sync.sv",
    "build/drop/src/rtl/edr_vector_select.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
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
      "build/drop/src/tb/edr_model.sv",
      "build/drop/src/tb/edr_stimulus.sv",
      "build/drop/src/tb/edr_bench.sv",
      "build/drop/src/tb/avesta_edr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +limited=1 +period_ns=0.909",
      "+test=edges +period_ns=0.909",
      "+test=vectors +period_ns=0.909",
      "+test=moving +period_ns=0.909",
      "+test=fill +period_ns=0.909",
      "+test=errors +period_ns=0.909",
      "+test=core_reset +period_ns=0.909",
      "+test=apb_reset +period_ns=0.909",
      "+test=registers +period_ns=0.909",
      "+test=no_prefill +period_ns=0.909",
      "+test=limited +period_ns=0.909",
      "+test=limited_reset +period_ns=0.909"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/drop/src/tb/edr_model.sv",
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
