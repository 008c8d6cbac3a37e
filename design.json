{
  "top": "dse_top",
  "files": [
    "rtl/common/dse_pkg.sv",
    "rtl/common/dse_sram_256x64.sv",
    "rtl/common/dse_sram_256x128.sv",
    "rtl/common/dse_sram_64x28.sv",
    "rtl/common/dse_clock_gate.sv",
    "rtl/common/dse_sync.sv",
    "rtl/common/dse_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dse_tb",
    "files": [
      "tb/dse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dse_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/levels/dse_top.mk",
    "sdc": [
      "constraints/dse_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ]
}