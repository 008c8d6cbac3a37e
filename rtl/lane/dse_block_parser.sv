// Body control of the lane decoder: wrapper headers, block headers, stored blocks, trailer and discard.
module dse_block_parser
  import dse_pkg::*;
  import dse_deflate_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        head_valid,
  input  logic [1:0]  head_format,
  input  logic [7:0]  head_tag,

  input  logic [31:0] window,
  input  logic [6:0]  count,
  input  logic        tail,
  input  logic [2:0]  bit_phase,
  output logic [5:0]  consume,
  output logic        window_clear,
  output logic        body_active,
  output logic        discard,
  output logic        consume_void,     // the bits consumed now belong to a failing step
  output logic        consume_defer,    // they begin a step that ends in a later cycle

  input  logic        stall,
  input  logic        pipe_empty,
  input  logic        kill,
  output logic        step_valid,
  output logic [2:0]  step_kind,
  output logic [31:0] step_data,
  output logic [2:0]  step_count,
  output logic [31:0] end_aux,

  output logic        lengths_start,
  input  logic        lengths_done,
  input  logic        lengths_error,
  input  logic [3:0]  lengths_error_code,
  output logic        tables_start,
  input  logic        tables_done,
  input  logic        tables_error,
  output logic        decode_fixed,
  output logic        decode_dynamic,
  input  logic        decode_eob,
  input  logic        decode_error,
  output logic        abort,

  output logic        header_busy,
  output logic        block_seen
);

  typedef enum logic [4:0] {
    P_IDLE,
    P_ZLIB,
    P_GZIP_ID,
    P_GZIP_TIME,
    P_GZIP_OS,
    P_GZIP_XLEN,
    P_GZIP_EXTRA,
    P_GZIP_NAME,
    P_GZIP_COMMENT,
    P_GZIP_HCRC,
    P_BLOCK,
    P_STORED_ALIGN,
    P_STORED_LEN,
    P_STORED_DATA,
    P_CODE_LENGTHS,
    P_TABLES,
    P_DECODE,
    P_END_ALIGN,
    P_TRAILER_CHECK,
    P_TRAILER_SIZE,
    P_MEMBER,
    P_EXCESS,
    P_ERROR,
    P_DISCARD
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [1:0] format;
  logic       final_block;
  logic [7:0] gzip_flags;
  logic       gzip_bad;
  logic [15:0] extra_left;
  logic [15:0] stored_left;
  logic [31:0] check;
  logic [3:0]  error_code;
  logic [3:0]  error_next;
  logic        error_take;

  // FIELD SIZES
  logic [5:0] need;
  logic       have;
  logic       take;
  logic [2:0] align_bits;
  logic [2:0] extra_bytes;
  logic [2:0] stored_bytes;

  assign align_bits   = 3'd0 - bit_phase;
  assign extra_bytes  = extra_left < 16'd4 ? extra_left[2:0] : 3'd4;
  assign stored_bytes = stored_left < 16'd4 ? stored_left[2:0] : 3'd4;

  always_comb begin
    case (state)
      P_ZLIB, P_GZIP_OS, P_GZIP_XLEN, P_GZIP_HCRC:        need = 6'd16;
      P_GZIP_ID, P_GZIP_TIME, P_STORED_LEN,
      P_TRAILER_CHECK, P_TRAILER_SIZE:                     need = 6'd32;
      P_GZIP_EXTRA:                                        need = {extra_bytes, 3'd0};
      P_STORED_DATA:                                       need = {stored_bytes, 3'd0};
      P_BLOCK:                                             need = 6'd3;
      P_STORED_ALIGN, P_END_ALIGN:                         need = {3'd0, align_bits};
      default:                                             need = 6'd0;
    endcase
  end

  // Fixed field sizes are compared with constants, which keeps the compare short.
  always_comb begin
    case (state)
      P_ZLIB, P_GZIP_OS, P_GZIP_XLEN, P_GZIP_HCRC:        have = count >= 7'd16;
      P_GZIP_ID, P_GZIP_TIME, P_STORED_LEN,
      P_TRAILER_CHECK, P_TRAILER_SIZE:                     have = count >= 7'd32;
      P_BLOCK:                                             have = count >= 7'd3;
      default:                                             have = {1'b0, need} <= count;
    endcase
  end

  // Fields are taken only while the token pipeline moves, so that every step's bits enter the
  // pipeline in the cycle of the step and the byte counts follow the steps.
  assign take = have && !stall;

  // GZIP STRINGS
  logic [2:0] string_bytes;
  logic [2:0] string_take;
  logic       string_end;

  always_comb begin
    string_bytes = 3'd4;
    if (count < 7'd32) begin
      string_bytes = tail ? count[5:3] : 3'd0;
    end
    string_take = string_bytes;
    string_end  = 1'b0;
    for (int index = 3; index >= 0; index--) begin
      if (3'(index) < string_bytes && window[8*index +: 8] == 8'd0) begin
        string_take = 3'(index + 1);
        string_end  = 1'b1;
      end
    end
  end

  // ZLIB HEADER CHECK
  logic [6:0] fold;
  logic       zlib_bad;

  assign fold     = {2'd0, window[12:8]} + {2'd0, window[1:0], window[15:13]}
                    + {2'd0, window[6:2]} + {6'd0, window[7]};
  assign zlib_bad = window[3:0] != 4'd8 || window[7:4] > 4'd7 || window[13]
                    || !(fold == 7'd0 || fold == 7'd31 || fold == 7'd62 || fold == 7'd93);

  // Next gzip field after the one that ends now
  function automatic state_t gzip_next(input logic [7:0] flags, input logic [2:0] done_fields);
    if (done_fields < 3'd1 && flags[2]) begin
      gzip_next = P_GZIP_XLEN;
    end else if (done_fields < 3'd2 && flags[3]) begin
      gzip_next = P_GZIP_NAME;
    end else if (done_fields < 3'd3 && flags[4]) begin
      gzip_next = P_GZIP_COMMENT;
    end else if (done_fields < 3'd4 && flags[1]) begin
      gzip_next = P_GZIP_HCRC;
    end else begin
      gzip_next = P_BLOCK;
    end
  endfunction

  // STEP AND TRANSITIONS
  always_comb begin
    state_next     = state;
    consume        = '0;
    window_clear   = 1'b0;
    step_valid     = 1'b0;
    step_kind      = STEP_ERROR;
    step_data      = {28'd0, error_code};
    step_count     = 3'd0;
    lengths_start  = 1'b0;
    tables_start   = 1'b0;
    decode_fixed   = 1'b0;
    decode_dynamic = 1'b0;
    block_seen     = 1'b0;
    error_take     = 1'b0;
    error_next     = ERR_TRUNCATED;

    case (state)
      P_IDLE: begin
        if (head_valid && pipe_empty && !stall) begin
          step_valid   = 1'b1;
          step_kind    = STEP_BEGIN;
          step_data    = {22'd0, head_format, head_tag};
          window_clear = 1'b1;
          case (head_format)
            FORMAT_RAW:  state_next = P_BLOCK;
            FORMAT_ZLIB: state_next = P_ZLIB;
            FORMAT_GZIP: state_next = P_GZIP_ID;
            default: begin
              error_take = 1'b1;
              error_next = ERR_FORMAT;
            end
          endcase
        end
      end

      P_ZLIB: begin
        if (take) begin
          consume = need;
          if (zlib_bad) begin
            error_take = 1'b1;
            error_next = ERR_HEADER;
          end else begin
            state_next = P_BLOCK;
          end
        end
      end

      P_GZIP_ID: begin
        if (take) begin
          consume    = need;
          state_next = P_GZIP_TIME;
        end
      end

      P_GZIP_TIME: begin
        if (take) begin
          consume    = need;
          state_next = P_GZIP_OS;
        end
      end

      P_GZIP_OS: begin
        if (take) begin
          consume = need;
          if (gzip_bad) begin
            error_take = 1'b1;
            error_next = ERR_HEADER;
          end else begin
            state_next = gzip_next(gzip_flags, 3'd0);
          end
        end
      end

      P_GZIP_XLEN: begin
        if (take) begin
          consume    = need;
          state_next = state_t'(window[15:0] == 16'd0 ? gzip_next(gzip_flags, 3'd1) : P_GZIP_EXTRA);
        end
      end

      P_GZIP_EXTRA: begin
        if (take) begin
          consume = need;
          if (extra_left == {13'd0, extra_bytes}) begin
            state_next = gzip_next(gzip_flags, 3'd1);
          end
        end
      end

      P_GZIP_NAME,
      P_GZIP_COMMENT: begin
        if (string_bytes != 3'd0) begin
          if (!stall) begin
            consume = {string_take, 3'd0};
            if (string_end) begin
              state_next = gzip_next(gzip_flags, state == P_GZIP_NAME ? 3'd2 : 3'd3);
            end
          end
        end else if (tail) begin
          error_take = 1'b1;
        end
      end

      P_GZIP_HCRC: begin
        if (take) begin
          consume    = need;
          state_next = P_BLOCK;
        end
      end

      P_BLOCK: begin
        if (take) begin
          consume    = need;
          block_seen = 1'b1;
          case (window[2:1])
            2'd0: state_next = P_STORED_ALIGN;
            2'd1: begin
              decode_fixed = 1'b1;
              state_next   = P_DECODE;
            end
            2'd2: begin
              lengths_start = 1'b1;
              state_next    = P_CODE_LENGTHS;
            end
            default: begin
              error_take = 1'b1;
              error_next = ERR_BLOCK_TYPE;
            end
          endcase
        end
      end

      P_STORED_ALIGN: begin
        if (take) begin
          consume    = need;
          state_next = P_STORED_LEN;
        end
      end

      P_STORED_LEN: begin
        if (take) begin
          consume = need;
          if (window[15:0] != ~window[31:16]) begin
            error_take = 1'b1;
            error_next = ERR_STORED_LEN;
          end else if (window[15:0] == 16'd0) begin
            state_next = state_t'(final_block ? P_END_ALIGN : P_BLOCK);
          end else begin
            state_next = P_STORED_DATA;
          end
        end
      end

      P_STORED_DATA: begin
        if (take) begin
          consume    = need;
          step_valid = 1'b1;
          step_kind  = STEP_LIT;
          step_data  = window;
          step_count = stored_bytes;
          if (stored_left == {13'd0, stored_bytes}) begin
            state_next = state_t'(final_block ? P_END_ALIGN : P_BLOCK);
          end
        end
      end

      P_CODE_LENGTHS: begin
        if (lengths_error) begin
          error_take = 1'b1;
          error_next = lengths_error_code;
        end else if (lengths_done) begin
          tables_start = 1'b1;
          state_next   = P_TABLES;
        end
      end

      P_TABLES: begin
        if (tables_error) begin
          error_take = 1'b1;
          error_next = ERR_CODE_SET;
        end else if (tables_done) begin
          decode_dynamic = 1'b1;
          state_next     = P_DECODE;
        end
      end

      P_DECODE: begin
        if (decode_error) begin
          state_next = P_DISCARD;
        end else if (decode_eob) begin
          state_next = state_t'(final_block ? P_END_ALIGN : P_BLOCK);
        end
      end

      P_END_ALIGN: begin
        if (take) begin
          consume    = need;
          state_next = state_t'(format == FORMAT_RAW ? P_EXCESS : P_TRAILER_CHECK);
        end
      end

      P_TRAILER_CHECK: begin
        if (take) begin
          consume    = need;
          state_next = state_t'(format == FORMAT_GZIP ? P_TRAILER_SIZE : P_EXCESS);
        end
      end

      P_TRAILER_SIZE: begin
        if (take) begin
          consume    = need;
          state_next = P_MEMBER;
        end
      end

      // Any byte after a gzip trailer starts another member, whose END carries tok_count 1.
      P_MEMBER: begin
        if (count >= 7'd8) begin
          if (!stall) begin
            step_valid = 1'b1;
            step_kind  = STEP_END;
            step_data  = check;
            step_count = 3'd1;
            state_next = P_GZIP_ID;
          end
        end else if (tail && !stall) begin
          step_valid = 1'b1;
          step_kind  = STEP_END;
          step_data  = check;
          state_next = P_IDLE;
        end
      end

      P_EXCESS: begin
        if (count >= 7'd8) begin
          error_take = 1'b1;
          error_next = ERR_EXCESS;
        end else if (tail && !stall) begin
          step_valid = 1'b1;
          step_kind  = STEP_END;
          step_data  = check;
          state_next = P_IDLE;
        end
      end

      P_ERROR: begin
        if (!stall) begin
          step_valid = 1'b1;
          state_next = P_DISCARD;
        end
      end

      P_DISCARD: begin
        if (tail) begin
          state_next = P_IDLE;
        end
      end

      default: begin
        state_next = P_IDLE;
      end
    endcase

    // Fields that the body ends inside
    if (!have && tail && need != 6'd0) begin
      error_take = 1'b1;
      error_next = ERR_TRUNCATED;
    end
    if (error_take) begin
      state_next = P_ERROR;
    end
    if (kill && state != P_IDLE && state != P_DISCARD) begin
      state_next = P_DISCARD;
    end
  end

  assign abort        = kill && state != P_IDLE && state != P_DISCARD;
  assign consume_void = error_take;

  // The fixed gzip header and the gzip trailer are one step each for the byte counts.
  assign consume_defer = state == P_GZIP_ID || state == P_GZIP_TIME
                         || (state == P_TRAILER_CHECK && format == FORMAT_GZIP);
  assign discard      = state == P_DISCARD;
  assign body_active  = state != P_IDLE && state != P_DISCARD;
  assign header_busy  = state == P_BLOCK || state == P_STORED_ALIGN || state == P_STORED_LEN
                        || state == P_CODE_LENGTHS || state == P_TABLES;

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= P_IDLE;
      format      <= '0;
      final_block <= 1'b0;
      gzip_flags  <= '0;
      gzip_bad    <= 1'b0;
      extra_left  <= '0;
      stored_left <= '0;
      check       <= '0;
      end_aux     <= '0;
      error_code  <= '0;
    end else begin
      state <= state_next;
      if (error_take) begin
        error_code <= error_next;
      end
      case (state)
        P_IDLE: begin
          format <= head_format;
          if (window_clear) begin
            check   <= '0;
            end_aux <= '0;
          end
        end
        P_GZIP_ID: begin
          gzip_flags <= window[31:24];
          gzip_bad   <= window[15:0] != 16'h8B1F || window[23:16] != 8'd8 || window[31:29] != 3'd0;
        end
        P_GZIP_XLEN: begin
          extra_left <= window[15:0];
        end
        P_GZIP_EXTRA: begin
          if (take) begin
            extra_left <= extra_left - {13'd0, extra_bytes};
          end
        end
        P_BLOCK: begin
          final_block <= window[0];
        end
        P_STORED_LEN: begin
          stored_left <= window[15:0];
        end
        P_STORED_DATA: begin
          if (take) begin
            stored_left <= stored_left - {13'd0, stored_bytes};
          end
        end
        P_TRAILER_CHECK: begin
          if (format == FORMAT_GZIP) begin
            check <= window;
          end else begin
            check <= {window[7:0], window[15:8], window[23:16], window[31:24]};
          end
        end
        P_TRAILER_SIZE: begin
          end_aux <= window;
        end
        default: begin
        end
      endcase
    end
  end

endmodule
