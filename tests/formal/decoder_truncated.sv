module decoder_truncated_props (
  input logic       clk,
  input logic       truncated,
  input logic [3:0] state
);
  localparam logic [3:0] D_LONG_DIST = 4'd7;

  // The first cycle is skipped because the start state is free.
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb if (started) assert (!(truncated && state == D_LONG_DIST));
endmodule

bind dse_symbol_decoder decoder_truncated_props props (
  .clk(clk), .truncated(truncated), .state(state)
);
