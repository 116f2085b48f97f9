{
  "top": "grimsby_ifu",
  "files": [
    "rtl/ifu_clock_gate.v",
    "rtl/ifu_reset_sync.v",
    "rtl/ifu_sram_sp.v",
    "rtl/ifu_sram_2clk.v",
    "rtl/ifu_issue_arb.v",
    "rtl/ifu_fetch_ctrl.v",
    "rtl/ifu_fetch_buffer.v",
    "rtl/ifu_decode.v",
    "rtl/ifu_literal_store.v",
    "rtl/ifu_steer.v",
    "rtl/ifu_unit_queue.v",
    "rtl/ifu_refusal_count.v",
    "rtl/ifu_csr.v",
    "rtl/grimsby_ifu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.869,
      "target_ns": 0.869
    },
    {
      "port": "axi_clk",
      "period_ns": 1.738,
      "target_ns": 1.738
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "grimsby_ifu_tb",
    "files": [
      "tb/ifu_ref_model.sv",
      "tb/grimsby_ifu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=regs",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=stalls",
      "+test=full",
      "+test=arbitration",
      "+test=redirects",
      "+test=fills",
      "+test=literals",
      "+test=faults"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ifu_ref_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/grimsby_ifu_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
