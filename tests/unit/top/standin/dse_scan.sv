// Behavioural scan partition of six stages that flags each kept byte with its low nibble.
module dse_scan (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  in_valid,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_keep,
  input  logic [3:0]  in_last,
  input  logic [3:0]  in_error,
  input  logic [31:0] in_tag,
  output logic [3:0]  out_valid,
  output logic [63:0] out_data,
  output logic [7:0]  out_keep,
  output logic [31:0] out_match,
  output logic [3:0]  out_last,
  output logic [3:0]  out_error,
  output logic [31:0] out_tag,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        sts_ack,
  output logic        sts_err,
  output logic [31:0] sts_rdata,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);
  localparam int STAGES = 6;
  localparam int BITS = 4 + 64 + 8 + 32 + 4 + 4 + 32;

  logic [BITS-1:0] stage [STAGES];
  logic [BITS-1:0] first;
  logic [31:0] match;
  logic [31:0] regs[10];
  int    answer_delay;
  logic  answer_err;
  logic [31:0] answer_data;

  assign scan_out = '0;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      match[8*c +: 4]     = in_keep[2*c]     ? in_data[16*c +: 4]     : 4'd0;
      match[8*c + 4 +: 4] = in_keep[2*c + 1] ? in_data[16*c + 8 +: 4] : 4'd0;
    end
    first = {in_valid, in_data, in_keep, match, in_last, in_error, in_tag};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) stage[s] <= '0;
      sts_ack <= 1'b0; sts_err <= 1'b0; sts_rdata <= '0;
      answer_delay = 0;
      for (int i = 0; i < 10; i++) regs[i] = '0;
    end else begin
      stage[0] <= first;
      for (int s = 1; s < STAGES; s++) stage[s] <= stage[s-1];
      sts_ack <= 1'b0; sts_err <= 1'b0; sts_rdata <= '0;
      if (cfg_req) begin
        answer_delay = 1 + int'(cfg_addr[1:0]);
        answer_err = (cfg_addr > 6'd9);
        answer_data = '0;
        if (!answer_err && !cfg_we) answer_data = regs[cfg_addr];
        if (!answer_err && cfg_we) regs[cfg_addr] = cfg_wdata;
      end
      if (answer_delay > 0) begin
        answer_delay--;
        if (answer_delay == 0) begin
          sts_ack <= 1'b1; sts_err <= answer_err; sts_rdata <= answer_data;
        end
      end
    end
  end

  assign {out_valid, out_data, out_keep, out_match, out_last, out_error, out_tag} = stage[STAGES-1];
endmodule
