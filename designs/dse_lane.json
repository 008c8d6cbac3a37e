{
  "top": "dse_lane",
  "files": [
    "rtl/common/dse_pkg.sv",
    "rtl/common/dse_clock_gate.sv",
    "rtl/common/dse_reset_sync.sv",
    "rtl/common/dse_sram_256x128.sv",
    "rtl/common/dse_sram_256x64.sv",
    "rtl/common/dse_sram_64x28.sv",
    "rtl/common/dse_sync.sv",
    "rtl/lane/dse_deflate_pkg.sv",
    "rtl/lane/dse_bit_window.sv",
    "rtl/lane/dse_block_parser.sv",
    "rtl/lane/dse_checksum.sv",
    "rtl/lane/dse_code_lengths.sv",
    "rtl/lane/dse_copy_engine.sv",
    "rtl/lane/dse_fixed_decoder.sv",
    "rtl/lane/dse_history.sv",
    "rtl/lane/dse_input_fifo.sv",
    "rtl/lane/dse_lane.sv",
    "rtl/lane/dse_lane_back.sv",
    "rtl/lane/dse_lane_back_fifo.sv",
    "rtl/lane/dse_lane_front.sv",
    "rtl/lane/dse_lane_output.sv",
    "rtl/lane/dse_lane_regs.sv",
    "rtl/lane/dse_rob.sv",
    "rtl/lane/dse_rotator.sv",
    "rtl/lane/dse_symbol_decoder.sv",
    "rtl/lane/dse_table_builder.sv",
    "rtl/lane/dse_token_stage.sv"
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
      "rtl/common/dse_pkg.sv",
      "rtl/common/dse_clock_gate.sv",
      "rtl/common/dse_reset_sync.sv",
      "rtl/common/dse_sram_256x128.sv",
      "rtl/common/dse_sram_256x64.sv",
      "rtl/common/dse_sram_64x28.sv",
      "rtl/common/dse_sync.sv",
      "rtl/scan/dse_automaton.sv",
      "rtl/scan/dse_scan.sv",
      "rtl/scan/dse_scan_regs.sv",
      "rtl/top/dse_ahb_slave.sv",
      "rtl/top/dse_beat_buffer.sv",
      "rtl/top/dse_bridge_core.sv",
      "rtl/top/dse_core_regs.sv",
      "rtl/top/dse_dispatch.sv",
      "rtl/top/dse_egress.sv",
      "rtl/top/dse_egress_channel.sv",
      "rtl/top/dse_reset_tree.sv",
      "rtl/top/dse_top.sv",
      "tb/dse_tb_pkg.sv",
      "tb/dse_tb_ahb.sv",
      "tb/dse_tb_sink.sv",
      "tb/dse_tb_source.sv",
      "tb/dse_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=blocks",
      "+test=corrupt",
      "+test=automata",
      "+test=backpressure",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_bus",
      "+test=reset_min",
      "+test=credits"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/interface.rst",
  "model": "model/dse_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/levels/dse_lane.tcl",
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
