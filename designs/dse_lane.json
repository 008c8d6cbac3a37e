{
  "top": "dse_lane",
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
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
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
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/interface.rst",
  "model": "model/dse_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/levels/dse_lane.mk",
    "sdc": [
      "constraints/dse_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}