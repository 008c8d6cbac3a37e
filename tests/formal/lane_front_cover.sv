module lane_front_cover (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] lengths_state,
  input logic       count_stop,
  input logic       drop
);
  localparam logic [2:0] CL_ASSIGN = 3'd4;

  logic armed = 1'b0;

  always_ff @(posedge clk) if (!rst_n) armed <= 1'b1;

  always_comb begin
    if (armed && rst_n) begin
      cover (lengths_state == CL_ASSIGN);
      cover (count_stop && !drop);
    end
  end
endmodule

bind dse_lane_front lane_front_cover cover_points (
  .clk(clk), .rst_n(rst_n), .lengths_state(u_lengths.state),
  .count_stop(u_tokens.count_stop), .drop(u_tokens.drop)
);
