{
  "top": "tap_adapt",
  "files": [
    "build/core_reset/rtl/reset_sync.sv",
    "build/core_reset/rtl/reset_view_sync.sv",
    "build/core_reset/rtl/sync_2ff.sv",
    "build/core_reset/rtl/tap_adapt.sv",
    "build/core_reset/rtl/tap_adapt_apb.sv",
    "build/core_reset/rtl/tap_adapt_config.sv",
    "build/core_reset/rtl/tap_adapt_gradient_bank.sv",
    "build/core_reset/rtl/tap_adapt_handshake.sv",
    "build/core_reset/rtl/tap_adapt_history.sv",
    "build/core_reset/rtl/tap_adapt_input.sv",
    "build/core_reset/rtl/tap_adapt_lane.sv",
    "build/core_reset/rtl/tap_adapt_segment_select.sv",
    "build/core_reset/rtl/tap_adapt_sequencer.sv",
    "build/core_reset/rtl/tap_adapt_update.sv",
    "build/core_reset/rtl/asap7/clock_gate.sv"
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tap_adapt_tb",
    "files": [
      "build/core_reset/model/tap_adapt_model.sv",
      "build/core_reset/tb/tap_adapt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +pclk_ns=5",
      "+test=idle +pclk_ns=5",
      "+test=delays +pclk_ns=5",
      "+test=latency +pclk_ns=5",
      "+test=freeze +pclk_ns=5",
      "+test=core_reset +pclk_ns=5",
      "+test=apb_reset +pclk_ns=5",
      "+test=commit +pclk_ns=5",
      "+test=readback +pclk_ns=5",
      "+test=apb_errors +pclk_ns=5",
      "+test=codes_dither +pclk_ns=5",
      "+test=gaps +pclk_ns=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/core_reset/model/tap_adapt_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/asap7/config.mk",
    "sdc": [
      "constraints/tap_adapt_asap7_func.sdc"
    ]
  },
  "goal": {
    "figure": "sweep_cycles_at_8_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Multi-Million Logic Gate Synthesis Methodology",
      "Towards Layout-Friendly High-Level Synthesis"
    ]
  }
}
