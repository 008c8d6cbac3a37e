{
  "top": "dse_lane",
  "files": [
    "build/eco/src/rtl/common/dse_pkg.sv",
    "build/eco/src/rtl/common/dse_clock_gate.sv",
    "build/eco/src/rtl/common/dse_reset_sync.sv",
    "build/eco/src/rtl/common/dse_sram_256x128.sv",
    "build/eco/src/rtl/common/dse_sram_256x64.sv",
    "build/eco/src/rtl/common/dse_sram_64x28.sv",
    "build/eco/src/rtl/common/dse_sync.sv",
    "build/eco/src/rtl/lane/dse_deflate_pkg.sv",
    "build/eco/src/rtl/lane/dse_bit_window.sv",
    "build/eco/src/rtl/lane/dse_block_parser.sv",
    "build/eco/src/rtl/lane/dse_checksum.sv",
    "build/eco/src/rtl/lane/dse_code_lengths.sv",
    "build/eco/src/rtl/lane/dse_copy_engine.sv",
    "build/eco/src/rtl/lane/dse_fixed_decoder.sv",
    "build/eco/src/rtl/lane/dse_history.sv",
    "build/eco/src/rtl/lane/dse_input_fifo.sv",
    "build/eco/src/rtl/lane/dse_lane.sv",
    "build/eco/src/rtl/lane/dse_lane_back.sv",
    "build/eco/src/rtl/lane/dse_lane_back_fifo.sv",
    "build/eco/src/rtl/lane/dse_lane_front.sv",
    "build/eco/src/rtl/lane/dse_lane_output.sv",
    "build/eco/src/rtl/lane/dse_lane_regs.sv",
    "build/eco/src/rtl/lane/dse_rob.sv",
    "build/eco/src/rtl/lane/dse_rotator.sv",
    "build/eco/src/rtl/lane/dse_symbol_decoder.sv",
    "build/eco/src/rtl/lane/dse_table_builder.sv",
    "build/eco/src/rtl/lane/dse_token_stage.sv"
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
      "build/eco/src/rtl/common/dse_pkg.sv",
      "build/eco/src/rtl/common/dse_clock_gate.sv",
      "build/eco/src/rtl/common/dse_reset_sync.sv",
      "build/eco/src/rtl/common/dse_sram_256x128.sv",
      "build/eco/src/rtl/common/dse_sram_256x64.sv",
      "build/eco/src/rtl/common/dse_sram_64x28.sv",
      "build/eco/src/rtl/common/dse_sync.sv",
      "build/eco/src/rtl/scan/dse_automaton.sv",
      "build/eco/src/rtl/scan/dse_scan.sv",
      "build/eco/src/rtl/scan/dse_scan_regs.sv",
      "build/eco/src/rtl/top/dse_ahb_slave.sv",
      "build/eco/src/rtl/top/dse_beat_buffer.sv",
      "build/eco/src/rtl/top/dse_bridge_core.sv",
      "build/eco/src/rtl/top/dse_core_regs.sv",
      "build/eco/src/rtl/top/dse_dispatch.sv",
      "build/eco/src/rtl/top/dse_egress.sv",
      "build/eco/src/rtl/top/dse_egress_channel.sv",
      "build/eco/src/rtl/top/dse_reset_tree.sv",
      "build/eco/src/rtl/top/dse_top.sv",
      "build/eco/src/tb/dse_tb_pkg.sv",
      "build/eco/src/tb/dse_tb_ahb.sv",
      "build/eco/src/tb/dse_tb_sink.sv",
      "build/eco/src/tb/dse_tb_source.sv",
      "build/eco/src/tb/dse_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "tests/cases/vectors",
      "tests/cases/eco/vectors"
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
      "+test=credits",
      "+test=guard"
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
