// Token pipeline of the lane decoder: extra-bit values, bases, distance check and the token register.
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
  input  logic        tok_ready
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
    end else if (!stall) begin
      first_valid     <= step_valid;
      first_kind      <= step_kind;
      first_data      <= step_data;
      first_count     <= step_count;
      first_symbol    <= step_symbol;
      first_offset    <= step_offset;
      first_extra     <= step_extra;
      first_truncated <= step_truncated;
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      second_kind  <= '0;
      second_data  <= '0;
      second_count <= '0;
      second_value <= '0;
    end else if (!stall) begin
      second_valid <= first_valid;
      second_kind  <= first_truncated ? STEP_ERROR : first_kind;
      second_data  <= first_truncated ? {28'd0, ERR_TRUNCATED} : first_data;
      second_count <= first_count;
      second_value <= value_less;
    end
  end

  assign empty = !first_valid && !second_valid;

  // STAGE 3: DISTANCE CHECK AND TOKEN
  logic [15:0] produced;
  logic [8:0]  pending_length;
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
          STEP_END: begin
            tok_valid <= 1'b1;
            tok_kind  <= TOK_END;
            tok_data  <= second_data;
            tok_aux   <= end_aux;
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
