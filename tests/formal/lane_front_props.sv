module lane_front_props
  import dse_deflate_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] lengths_state,
  input logic       store_write,
  input logic       tables_busy,
  input logic [3:0] builder_state,
  input logic       stage_valid,
  input logic [3:0] decoder_state,
  input logic       stall,
  input logic       count_stop,
  input logic       drop,
  input logic       count_fail,
  input logic       second_valid,
  input logic [2:0] second_kind,
  input logic [3:0] second_in
);
  localparam logic [2:0] CL_ASSIGN    = 3'd4;
  localparam logic [3:0] TB_IDLE      = 4'd0;
  localparam logic [3:0] TB_DIST      = 4'd8;
  localparam logic [3:0] TB_DIST_FILL = 4'd9;
  localparam logic [3:0] TB_FIRST     = 4'd10;
  localparam logic [3:0] D_IDLE       = 4'd0;

  // Checks start after the first cycle of reset, from a free start state.
  logic armed = 1'b0;
  logic assign_before = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) armed <= 1'b1;
    assign_before <= lengths_state == CL_ASSIGN;
  end

  always_comb begin
    if (armed) begin
      // busy in CL_ASSIGN
      assert (lengths_state != CL_ASSIGN
              || (!tables_busy && !store_write && builder_state == TB_IDLE && decoder_state == D_IDLE));
      assert (!assign_before || (builder_state == TB_IDLE && decoder_state == D_IDLE));

      // high_write outside TB_FIRST
      assert (!stage_valid || builder_state == TB_DIST || builder_state == TB_DIST_FILL
              || builder_state == TB_FIRST);

      // count_stop never set
      assert (!(!stall && count_stop && !drop && !count_fail && (second_valid || second_in != 4'd0)
                && !(second_valid && second_kind == STEP_BEGIN)));
    end
  end
endmodule

bind dse_lane_front lane_front_props props (
  .clk(clk), .rst_n(rst_n),
  .lengths_state(u_lengths.state), .store_write(store_write), .tables_busy(tables_busy),
  .builder_state(u_builder.state), .stage_valid(u_builder.stage_valid), .decoder_state(u_decoder.state),
  .stall(stall), .count_stop(u_tokens.count_stop), .drop(u_tokens.drop), .count_fail(u_tokens.count_fail),
  .second_valid(u_tokens.second_valid), .second_kind(u_tokens.second_kind), .second_in(u_tokens.second_in)
);
