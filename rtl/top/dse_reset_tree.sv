// Reset synchronizers and pipelined reset copies for both clock domains.
module dse_reset_tree (
  input  logic       clk,
  input  logic       hclk,
  input  logic       rst_n,
  input  logic       hresetn,
  output logic       core_sync_n,   // synchronizer output, asserts at once
  output logic [3:0] lane_rst_n,
  output logic       scan_rst_n,
  output logic       top_rst_n,
  output logic [3:0] egress_rst_n,  // one per east channel
  output logic       bridge_rst_n,  // core half of the bridge
  output logic       bridge_hreset_n,
  output logic       core_down      // hclk, the core is in reset
);

  logic core_stage_n;
  logic core_hclk_n;
  logic bridge_stage_n;

  // CORE DOMAIN
  dse_reset_sync u_core_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .rst_out_n(core_sync_n)
  );

  // The distribution registers carry the reset and have none of their own.
  always_ff @(posedge clk) begin
    core_stage_n <= core_sync_n;
    lane_rst_n   <= {4{core_stage_n}};
    scan_rst_n   <= core_stage_n;
    top_rst_n    <= core_stage_n;
    egress_rst_n <= {4{core_stage_n}};
  end

  // BUS RESET INTO CLK
  dse_reset_sync u_bridge_sync (
    .clk      (clk),
    .rst_in_n (hresetn),
    .rst_out_n(bridge_hreset_n)
  );

  // The synchronizer asserts asynchronously, so it passes one register first and
  // the whole core half of the bridge enters reset at the same clk edge.
  always_ff @(posedge clk) begin
    bridge_stage_n <= bridge_hreset_n;
  end

  assign bridge_rst_n = top_rst_n & bridge_stage_n;

  // CORE RESET INTO HCLK
  dse_reset_sync u_hclk_sync (
    .clk      (hclk),
    .rst_in_n (rst_n),
    .rst_out_n(core_hclk_n)
  );

  // One register after the synchronizer, so that its asynchronous assertion
  // reaches the slave's state machine only through a flop.
  always_ff @(posedge hclk) begin
    core_down <= !core_hclk_n;
  end

endmodule
