{
  "top": "wcc",
  "files": [
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_data_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_32x46.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/gf_lanes.sv",
    "rtl/parity_store.sv",
    "rtl/ctx_table.sv",
    "rtl/ingress.sv",
    "rtl/stream_fifo.sv",
    "rtl/egress.sv",
    "rtl/spill.sv",
    "rtl/refill.sv",
    "rtl/tag_alloc.sv",
    "rtl/cpl_merge.sv",
    "rtl/apb_bridge.sv",
    "rtl/regs.sv",
    "rtl/wcc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.110,
      "target_ns": 1.110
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
    "top": "wcc_tb",
    "files": [
      "tb/wcc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=spill",
      "+test=backpressure",
      "+test=stress",
      "+test=tags",
      "+test=errors",
      "+test=axi_errors",
      "+test=registers",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_sweep",
      "+test=refill_repeat +verilator+rand+reset+2 +verilator+seed+13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_32x46",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/wcc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
