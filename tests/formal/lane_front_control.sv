module lane_front_control
  import dse_deflate_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       stall,
  input logic       count_stop,
  input logic       drop,
  input logic       second_valid,
  input logic [2:0] second_kind
);
  logic armed = 1'b0;

  always_ff @(posedge clk) if (!rst_n) armed <= 1'b1;

  // The count_stop property without its count_fail and input-byte terms, which must fail.
  always_comb begin
    if (armed) begin
      assert (!(!stall && count_stop && !drop && !(second_valid && second_kind == STEP_BEGIN)));
    end
  end
endmodule

bind dse_lane_front lane_front_control control (
  .clk(clk), .rst_n(rst_n), .stall(stall), .count_stop(u_tokens.count_stop), .drop(u_tokens.drop),
  .second_valid(u_tokens.second_valid), .second_kind(u_tokens.second_kind)
);
