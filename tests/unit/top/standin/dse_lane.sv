// Behavioural lane that passes body bytes through unchanged, two per output beat.
module dse_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_keep,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [1:0]  in_format,
  input  logic [7:0]  in_tag,
  output logic        in_ready,
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic [1:0]  out_keep,
  output logic        out_last,
  output logic        out_error,
  output logic [7:0]  out_tag,
  input  logic        out_credit,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        sts_ack,
  output logic        sts_err,
  output logic [31:0] sts_rdata,
  input  logic        scan_en,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);
  import dse_pkg::*;

  typedef struct { logic [7:0] value; bit ends; logic [7:0] tag; } item_t;
  typedef struct { logic [31:0] data; logic [3:0] keep; logic last; logic [7:0] tag; } word_t;

  word_t fifo[$];
  item_t items[$];
  int    credits;
  logic [31:0] regs[10];
  int    answer_delay;
  logic  answer_err;
  logic [31:0] answer_data;
  int    byte_limit = 4096;  // the decoder stops taking words at this many bytes

  assign scan_out = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      fifo.delete();
      items.delete();
      credits = LANE_CREDITS;
      in_ready <= 1'b0;
      out_valid <= 1'b0; out_data <= '0; out_keep <= '0; out_last <= 1'b0; out_error <= 1'b0; out_tag <= '0;
      sts_ack <= 1'b0; sts_err <= 1'b0; sts_rdata <= '0;
      answer_delay = 0;
      for (int i = 1; i < 10; i++) regs[i] = '0;
    end else begin
      // output beat, with error code 3 when the tag's upper nibble is 0xE
      if (out_credit)
        credits++;
      out_valid <= 1'b0; out_data <= '0; out_keep <= '0; out_last <= 1'b0; out_error <= 1'b0; out_tag <= '0;
      if (items.size() > 0 && credits > 0) begin
        if (items[0].ends) begin
          automatic logic bad = (items[0].tag[7:4] == 4'he);
          out_valid <= 1'b1; out_last <= 1'b1; out_error <= bad; out_tag <= items[0].tag;
          out_data <= bad ? 16'd3 : 16'd0;
          void'(items.pop_front());
          credits--;
        end else begin
          out_valid <= 1'b1; out_tag <= items[0].tag;
          out_data[7:0] <= items[0].value; out_keep <= 2'b01;
          void'(items.pop_front());
          if (items.size() > 0 && !items[0].ends) begin
            out_data[15:8] <= items[0].value; out_keep <= 2'b11;
            void'(items.pop_front());
          end
          credits--;
        end
      end
      // decoder: one word per cycle
      if (fifo.size() > 0 && items.size() < byte_limit) begin
        automatic word_t w = fifo.pop_front();
        for (int b = 0; b < 4; b++)
          if (w.keep[b]) items.push_back('{w.data[8*b +: 8], 1'b0, w.tag});
        if (w.last) items.push_back('{8'd0, 1'b1, w.tag});
      end
      // input FIFO of 16 words
      if (in_valid) begin
        if (fifo.size() >= 16)
          $error("lane input FIFO overflow");
        fifo.push_back('{in_data, in_keep, in_last, in_tag});
      end
      in_ready <= (16 - fifo.size()) >= 8;
      // register window
      sts_ack <= 1'b0; sts_err <= 1'b0; sts_rdata <= '0;
      if (cfg_req) begin
        answer_delay = 1 + int'(cfg_addr[1:0]);
        answer_err = (cfg_addr > 6'd9) || (cfg_we && cfg_addr == 6'd0);
        answer_data = '0;
        if (!answer_err && !cfg_we)
          answer_data = (cfg_addr == 6'd0) ? {16'h0001, 8'(LANE_CREDITS), 8'(ROB_DEPTH)} : regs[cfg_addr];
        if (!answer_err && cfg_we)
          regs[cfg_addr] = cfg_wdata;
      end
      if (answer_delay > 0) begin
        answer_delay--;
        if (answer_delay == 0) begin
          sts_ack <= 1'b1; sts_err <= answer_err; sts_rdata <= answer_data;
        end
      end
    end
  end
endmodule
