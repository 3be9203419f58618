{
  "top": "minke_vxu",
  "files": [
    "rtl/vxu_clock_gate.sv",
    "rtl/vxu_sync.sv",
    "rtl/vxu_sram.sv",
    "rtl/vxu_issue.sv",
    "rtl/vxu_alu.sv",
    "rtl/vxu_word_adder.sv",
    "rtl/vxu_scan_select.sv",
    "rtl/vxu_word_compare.sv",
    "rtl/vxu_scan_level.sv",
    "rtl/vxu_scan.sv",
    "rtl/vxu_result_queue.sv",
    "rtl/vxu_result.sv",
    "rtl/vxu_req_buffer.sv",
    "rtl/vxu_lsu_ports.sv",
    "rtl/vxu_gather_arb.sv",
    "rtl/vxu_bank.sv",
    "rtl/vxu_xbar.sv",
    "rtl/vxu_gather_result.sv",
    "rtl/vxu_apb.sv",
    "rtl/minke_vxu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "minke_vxu_tb",
    "files": [
      "tb/vxu_ref_pkg.sv",
      "tb/minke_vxu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ops",
      "+test=scan",
      "+test=gather",
      "+test=array",
      "+test=order",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/vxu_ref_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/minke_vxu_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Advanced SIMD: Extending the Reach of Contemporary SIMD Architectures"
    ]
  }
}
