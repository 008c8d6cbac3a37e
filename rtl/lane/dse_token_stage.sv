// Token pipeline of the lane decoder: extra bits, bases, distance check, byte counts and tokens.
module dse_token_stage
  import dse_pkg::*;
  import dse_deflate_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        step_valid,
  input  logic [2:0]  step_kind,
  input  logic [31:0] step_data,
  input  logic [2:0]  step_count,
  input  logic [4:0]  step_symbol,
  input  logic [3:0]  step_offset,
  input  logic [3:0]  step_extra,
  input  logic        step_truncated,   // the step reads past the body
  input  logic [31:0] end_aux,
  input  logic [5:0]  consume,          // window bits consumed in this cycle
  input  logic [2:0]  bit_phase,        // bits consumed before this cycle, modulo 8
  input  logic        consume_void,     // those bits belong to a failing step
  input  logic        consume_defer,    // those bits begin a step that ends in a later cycle

  output logic        stall,
  output logic        empty,
  output logic        kill,

  output logic        tok_valid,
  output logic [2:0]  tok_kind,
  output logic [31:0] tok_data,
  output logic [31:0] tok_aux,
  output logic [2:0]  tok_count,
  output logic [8:0]  tok_len,
  output logic [15:0] tok_dist,
  input  logic        tok_ready,

  output logic [31:0] in_bytes,
  output logic [31:0] out_bytes
);

  assign stall = tok_valid && !tok_ready;

  // STAGE 1
  logic        first_valid;
  logic [2:0]  first_kind;
  logic [31:0] first_data;
  logic [2:0]  first_count;
  logic [4:0]  first_symbol;
  logic [3:0]  first_offset;
  logic [3:0]  first_extra;
  logic        first_truncated;
  logic [5:0]  first_consume;
  logic [2:0]  first_phase;
  logic        first_void;
  logic        first_defer;

  // The units consume bits only while the pipeline moves, so every cycle's bits are taken here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid     <= 1'b0;
      first_kind      <= '0;
      first_data      <= '0;
      first_count     <= '0;
      first_symbol    <= '0;
      first_offset    <= '0;
      first_extra     <= '0;
      first_truncated <= 1'b0;
      first_consume   <= '0;
      first_phase     <= '0;
      first_void      <= 1'b0;
      first_defer     <= 1'b0;
    end else if (!stall) begin
      first_valid     <= step_valid;
      first_kind      <= step_kind;
      first_data      <= step_data;
      first_count     <= step_count;
      first_symbol    <= step_symbol;
      first_offset    <= step_offset;
      first_extra     <= step_extra;
      first_truncated <= step_truncated;
      first_consume   <= consume;
      first_phase     <= bit_phase;
      first_void      <= consume_void;
      first_defer     <= consume_defer;
    end
  end

  // STAGE 2
  logic [12:0] extra_value;
  logic [15:0] value_less;
  logic        second_valid;
  logic [2:0]  second_kind;
  logic [31:0] second_data;
  logic [2:0]  second_count;
  logic [15:0] second_value;   // length less 3 or distance less 1
  logic [3:0]  second_in;      // input bytes that the cycle's bits add
  logic        second_fail;    // they belong to a failing step
  logic        second_defer;
  logic [3:0]  bytes_touched;
  logic [6:0]  bits_reach;
  logic        first_fails;

  assign extra_value = 13'(first_data >> first_offset) & 13'((14'd1 << first_extra) - 14'd1);

  // A length less 3 and a distance less 1 have zeros where their extra bits go, so this stage forms
  // them with an OR, and the offset is added in the third stage from registers.
  always_comb begin
    if (first_kind == STEP_LEN) begin
      if (first_symbol < 5'd8) begin
        value_less = {11'd0, first_symbol};
      end else if (first_symbol == 5'd28) begin
        value_less = 16'd255;
      end else begin
        value_less = (16'({1'b1, first_symbol[1:0]}) << first_extra) | {3'd0, extra_value};
      end
    end else begin
      if (first_symbol < 5'd4) begin
        value_less = {11'd0, first_symbol};
      end else begin
        value_less = (16'({1'b1, first_symbol[0]}) << first_extra) | {3'd0, extra_value};
      end
    end
  end

  // A byte counts once any of its bits is consumed. With p bits of the last byte already taken, c
  // more bits reach into ceil((p + c) / 8) bytes, of which the first is counted when p is not zero.
  assign bits_reach    = {4'd0, first_phase} + {1'b0, first_consume} + 7'd7;
  assign bytes_touched = bits_reach[6:3] - {3'd0, first_phase != 3'd0};
  assign first_fails   = first_void || (first_valid && (first_truncated || first_kind == STEP_ERROR));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      second_kind  <= '0;
      second_data  <= '0;
      second_count <= '0;
      second_value <= '0;
      second_in    <= '0;
      second_fail  <= 1'b0;
      second_defer <= 1'b0;
    end else if (!stall) begin
      second_valid <= first_valid;
      second_kind  <= first_truncated ? STEP_ERROR : first_kind;
      second_data  <= first_truncated ? {28'd0, ERR_TRUNCATED} : first_data;
      second_count <= first_count;
      second_value <= value_less;
      second_in    <= bytes_touched;
      second_fail  <= first_fails;
      second_defer <= first_defer || (first_valid && first_kind == STEP_LEN);
    end
  end

  assign empty = !first_valid && !second_valid;

  // STAGE 3: DISTANCE CHECK, BYTE COUNTS AND TOKEN
  logic [15:0] produced;       // member bytes, saturating at 32768
  logic [8:0]  pending_length;
  logic [3:0]  pending_in;     // input bytes of a step that is not complete yet
  logic        count_stop;
  logic        drop;
  logic        too_far;
  logic [16:0] produced_sum;
  logic [15:0] produced_next;

  assign too_far = second_value >= produced;

  always_comb begin
    produced_sum = {1'b0, produced};
    if (second_kind == STEP_LIT) begin
      produced_sum = {1'b0, produced} + {14'd0, second_count};
    end else if (second_kind == STEP_DIST) begin
      produced_sum = {1'b0, produced} + {8'd0, pending_length};
    end
    produced_next = produced_sum > 17'd32768 ? 16'd32768 : produced_sum[15:0];
  end

  // A distance error stops the parser and the units one cycle after the ERROR token is loaded. Steps
  // taken in that cycle are dropped with the rest of the body.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kill <= 1'b0;
    end else begin
      kill <= !stall && second_valid && !drop && second_kind == STEP_DIST && too_far;
    end
  end

  // BYTE COUNTS
  // Both counts move together when a step leaves this stage, so the pair after every step depends on
  // the body alone. Bits consumed outside a token step (headers, end-of-block) count when they get
  // here. The bits of a length code, and of the gzip header and trailer fields before the last one,
  // wait in pending_in, so that a match, the fixed gzip header and the gzip trailer each count as one
  // step. A cycle that adds no bytes and takes no step changes nothing, because waits between the
  // parts of a step depend on the input timing. Nothing counts from a failing step on.
  logic        count_take;
  logic        count_defer;
  logic        count_fail;
  logic [4:0]  in_step;
  logic [8:0]  out_step;

  assign count_fail  = second_fail || (second_valid && second_kind == STEP_DIST && too_far);
  assign count_take  = !drop && !count_stop && !count_fail && (second_valid || second_in != 4'd0)
                       && !(second_valid && second_kind == STEP_BEGIN);
  assign count_defer = second_defer;
  assign in_step     = {1'b0, second_in} + {1'b0, pending_in};

  always_comb begin
    out_step = '0;
    if (second_valid && second_kind == STEP_LIT) begin
      out_step = {6'd0, second_count};
    end else if (second_valid && second_kind == STEP_DIST) begin
      out_step = pending_length;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_bytes   <= '0;
      out_bytes  <= '0;
      pending_in <= '0;
      count_stop <= 1'b0;
    end else if (!stall) begin
      if (second_valid && second_kind == STEP_BEGIN) begin
        in_bytes   <= '0;
        out_bytes  <= '0;
        pending_in <= '0;
        count_stop <= 1'b0;
      end else if (count_take && count_defer) begin
        pending_in <= 4'(in_step);
      end else if (count_take) begin
        in_bytes   <= in_bytes + {27'd0, in_step};
        out_bytes  <= out_bytes + {23'd0, out_step};
        pending_in <= '0;
      end else if (count_fail) begin
        count_stop <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tok_valid      <= 1'b0;
      tok_kind       <= '0;
      tok_data       <= '0;
      tok_aux        <= '0;
      tok_count      <= '0;
      tok_len        <= '0;
      tok_dist       <= '0;
      produced       <= '0;
      pending_length <= '0;
      drop           <= 1'b0;
    end else if (!stall) begin
      tok_valid <= 1'b0;
      tok_kind  <= '0;
      tok_data  <= '0;
      tok_aux   <= '0;
      tok_count <= '0;
      tok_len   <= '0;
      tok_dist  <= '0;
      if (second_valid && second_kind == STEP_BEGIN) begin
        tok_valid <= 1'b1;
        tok_kind  <= TOK_BEGIN;
        tok_data  <= {22'd0, second_data[9:0]};
        produced  <= '0;
        drop      <= 1'b0;
      end else if (second_valid && !drop) begin
        case (second_kind)
          STEP_LIT: begin
            tok_valid <= 1'b1;
            tok_kind  <= TOK_LIT;
            tok_data  <= second_data;
            tok_count <= second_count;
            produced  <= produced_next;
          end
          STEP_LEN: begin
            pending_length <= second_value[8:0] + 9'd3;
          end
          STEP_DIST: begin
            tok_valid <= 1'b1;
            if (too_far) begin
              tok_kind <= TOK_ERROR;
              tok_data <= {28'd0, ERR_DISTANCE};
              drop     <= 1'b1;
            end else begin
              tok_kind <= TOK_COPY;
              tok_len  <= pending_length;
              tok_dist <= second_value + 16'd1;
              produced <= produced_next;
            end
          end
          // A member with another to follow restarts the distance check.
          STEP_END: begin
            tok_valid <= 1'b1;
            tok_kind  <= TOK_END;
            tok_data  <= second_data;
            tok_aux   <= end_aux;
            tok_count <= second_count;
            produced  <= '0;
          end
          default: begin
            tok_valid <= 1'b1;
            tok_kind  <= TOK_ERROR;
            tok_data  <= {28'd0, second_data[3:0]};
            drop      <= 1'b1;
          end
        endcase
      end
    end
  end

endmodule
