module builder_stage_props (
  input logic       clk,
  input logic       stage_valid,
  input logic [3:0] state
);
  localparam logic [3:0] TB_DIST      = 4'd8;
  localparam logic [3:0] TB_DIST_FILL = 4'd9;

  // The first cycle is skipped because the start state is free.
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb if (started) assert (!(stage_valid && (state == TB_DIST || state == TB_DIST_FILL)));
endmodule

bind dse_table_builder builder_stage_props props (
  .clk(clk), .stage_valid(stage_valid), .state(state)
);
