// Dynamic block header reader: code-length code, code lengths with repeats, length store and counts.
module dse_code_lengths
  import dse_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              start,
  input  logic              abort,
  input  logic              stall,

  input  logic [15:0]       window,
  input  logic [6:0]        count,
  input  logic              tail,
  output logic [5:0]        consume,
  output logic              consume_void,   // the bits consumed belong to a failing step

  output logic              busy,
  output logic              error,
  output logic [3:0]        error_code,
  output logic              done,

  output logic [8:0]        hlit,
  output logic [5:0]        hdist,
  output logic [15:1][8:0]  literal_counts,
  output logic [15:1][4:0]  distance_counts,
  output logic              eob_present,

  output logic              store_write,
  output logic [7:0]        store_address,
  output logic [63:0]       store_data
);

  typedef enum logic [2:0] {
    CL_IDLE,
    CL_HEAD,
    CL_CLEN,
    CL_FIRST,
    CL_ASSIGN,
    CL_SYMBOLS,
    CL_FLUSH
  } state_t;

  state_t state;

  // Position of every code-length code symbol in the header order
  function automatic logic [4:0] clen_symbol(input logic [4:0] position);
    case (position)
      5'd0:    clen_symbol = 5'd16;
      5'd1:    clen_symbol = 5'd17;
      5'd2:    clen_symbol = 5'd18;
      5'd3:    clen_symbol = 5'd0;
      5'd4:    clen_symbol = 5'd8;
      5'd5:    clen_symbol = 5'd7;
      5'd6:    clen_symbol = 5'd9;
      5'd7:    clen_symbol = 5'd6;
      5'd8:    clen_symbol = 5'd10;
      5'd9:    clen_symbol = 5'd5;
      5'd10:   clen_symbol = 5'd11;
      5'd11:   clen_symbol = 5'd4;
      5'd12:   clen_symbol = 5'd12;
      5'd13:   clen_symbol = 5'd3;
      5'd14:   clen_symbol = 5'd13;
      5'd15:   clen_symbol = 5'd2;
      5'd16:   clen_symbol = 5'd14;
      5'd17:   clen_symbol = 5'd1;
      default: clen_symbol = 5'd15;
    endcase
  endfunction

  function automatic logic [6:0] length_mask(input logic [2:0] length);
    length_mask = 7'((8'd1 << length) - 8'd1);
  endfunction

  // HEADER FIELDS
  logic [4:0] clen_position;
  logic [8:0] total;

  logic       head_go;
  logic [8:0] hlit_field;
  logic [5:0] hdist_field;

  assign hlit_field  = 9'd257 + {4'd0, window[4:0]};
  assign hdist_field = 6'd1 + {1'b0, window[9:5]};
  assign head_go     = state == CL_HEAD && count >= 7'd14 && !stall;

  // CODE-LENGTH CODE LENGTHS
  logic [18:0][2:0] clen;
  logic [2:0]       clen_fields;
  logic             clen_go;
  logic [18:0][6:0] rcode;
  logic             code_load;

  // Fields still to read are kept in a register, so the consumed bits follow from a flop
  logic [4:0] clen_left;

  assign clen_fields = clen_left < 5'd4 ? clen_left[2:0] : 3'd4;

  assign clen_go = state == CL_CLEN && count >= 7'(3 * clen_fields) && !stall;

  // CANONICAL CODES
  // The codes of each length are counted as the code lengths arrive. The count of a length is then
  // registered and added in the next cycle, so length L is added while length L + 1 is read.
  logic [7:1][4:0] clen_counts;
  logic [7:1][2:0] field_counts;
  logic [3:0]      length;
  logic [2:0]      added_length;
  logic [7:1][7:0] next_code;
  logic [7:0]      code;
  logic [10:0]     space;
  logic [4:0]      counted;
  logic [10:0]     space_next;
  logic [4:0]      assign_index;

  always_comb begin
    for (int value = 1; value <= 7; value++) begin
      field_counts[value] = '0;
      for (int field = 0; field < 4; field++) begin
        if (3'(field) < clen_fields && window[3*field +: 3] == 3'(value)) begin
          field_counts[value] = field_counts[value] + 3'd1;
        end
      end
    end
  end

  assign added_length = 3'(length - 4'd1);
  assign space_next   = space + ({6'd0, counted} << (3'd7 - added_length));

  // Canonical code bit-reversed to stream order
  function automatic logic [6:0] stream_code(input logic [7:0] value, input logic [2:0] bits);
    logic [6:0] reversed;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      reversed[bit_index] = value[6 - bit_index];
    end
    stream_code = reversed >> (3'd7 - bits);
  endfunction

  // SYMBOL MATCH
  logic [18:0] match;
  logic [4:0]  symbol;
  logic [3:0]  symbol_consume;

  always_comb begin
    for (int index = 0; index < 19; index++) begin
      match[index] = clen[index] != 3'd0
                     && ((window[6:0] ^ rcode[index]) & length_mask(clen[index])) == 7'd0;
    end
  end

  // The code-length code is complete, so exactly one symbol matches and its index is an OR.
  always_comb begin
    symbol = '0;
    for (int index = 0; index < 19; index++) begin
      symbol = symbol | ({5{match[index]}} & 5'(index));
    end
  end

  // Every symbol's consumed bits and repeat field sit at offsets known from the registers, so the
  // match only selects among values formed in parallel.
  logic [18:0][3:0] consume_of;
  logic [6:0]       field16;
  logic [6:0]       field17;
  logic [6:0]       field18;

  always_comb begin
    for (int index = 0; index < 19; index++) begin
      consume_of[index] = {1'b0, clen[index]};
    end
    consume_of[16] = {1'b0, clen[16]} + 4'd2;
    consume_of[17] = {1'b0, clen[17]} + 4'd3;
    consume_of[18] = {1'b0, clen[18]} + 4'd7;
  end

  assign field16 = 7'(window[13:0] >> clen[16]);
  assign field17 = 7'(window[13:0] >> clen[17]);
  assign field18 = 7'(window[13:0] >> clen[18]);

  always_comb begin
    symbol_consume = '0;
    for (int index = 0; index < 19; index++) begin
      symbol_consume = symbol_consume | ({4{match[index]}} & consume_of[index]);
    end
  end

  // RUNS
  logic [8:0] decoded;
  logic [3:0] previous;
  logic [3:0] run_value;
  logic [7:0] run_left;
  logic [3:0] fill;
  logic [4:0] room;
  logic [4:0] take;
  logic       run_fits;
  logic [7:0] run_left_next;
  logic [3:0] fill_next;
  logic       symbol_ready;
  logic       symbol_go;
  logic       symbol_overrun;
  logic [3:0] new_value;
  logic [7:0] new_count;
  logic       repeat_error;
  logic       check_error;
  logic [3:0] check_code;

  // Truncation, a repeat with no previous length and runs past the end are found one cycle after the
  // symbol, to keep them off the decode path. Nothing that the late cycle does is kept, because the
  // body then ends in an error.
  logic       late_overrun;
  logic       late_repeat;
  logic       late_check;

  assign room = 5'd16 - {1'b0, fill};
  assign take = (run_left < {3'd0, room}) ? run_left[4:0] : room;

  // Whether the pending run ends within the register's free places is kept in a flop, computed from
  // the next run and fill, so that the decision to take a symbol starts from registers.
  assign symbol_ready = state == CL_SYMBOLS && decoded < total && run_fits && !late_overrun && !late_repeat
                        && (count >= 7'd14 || tail) && !stall;
  assign symbol_go    = symbol_ready;

  logic [8:0] decoded_one;
  logic [8:0] decoded_16;
  logic [8:0] decoded_17;
  logic [8:0] decoded_18;
  logic [8:0] decoded_next;

  assign decoded_one = decoded + 9'd1;
  assign decoded_16  = decoded + 9'd3 + {7'd0, field16[1:0]};
  assign decoded_17  = decoded + 9'd3 + {6'd0, field17[2:0]};
  assign decoded_18  = decoded + 9'd11 + {2'd0, field18};

  always_comb begin
    if (match[16]) begin
      new_value    = previous;
      new_count    = 8'd3 + {6'd0, field16[1:0]};
      decoded_next = decoded_16;
    end else if (match[17]) begin
      new_value    = 4'd0;
      new_count    = 8'd3 + {5'd0, field17[2:0]};
      decoded_next = decoded_17;
    end else if (match[18]) begin
      new_value    = 4'd0;
      new_count    = 8'd11 + {1'b0, field18};
      decoded_next = decoded_18;
    end else begin
      new_value    = symbol[3:0];
      new_count    = 8'd1;
      decoded_next = decoded_one;
    end
  end

  assign symbol_overrun = {3'd0, symbol_consume} > count;
  assign repeat_error   = match[16] && decoded == 9'd0 && {4'd0, clen[16]} <= count;

  // EXPANDER
  logic [8:0]  position;
  logic [4:0]  word_index;
  logic [63:0] lengths;
  logic [63:0] lengths_next;
  logic [4:0]  literal_take;
  logic [4:0]  distance_take;
  logic [8:0]  literal_left;
  logic        word_full;

  always_comb begin
    lengths_next = lengths;
    for (int nibble = 0; nibble < 16; nibble++) begin
      if (5'(nibble) >= {1'b0, fill} && 5'(nibble) < {1'b0, fill} + take) begin
        lengths_next[4*nibble +: 4] = run_value;
      end
    end
  end

  assign literal_left  = hlit - position;
  assign literal_take  = position >= hlit ? 5'd0
                         : (literal_left < {4'd0, take}) ? literal_left[4:0] : take;
  assign distance_take = take - literal_take;
  assign word_full     = {1'b0, fill} + take == 5'd16;

  assign run_left_next = symbol_go ? new_count : run_left - {3'd0, take};
  assign fill_next     = word_full ? 4'd0 : fill + take[3:0];

  assign store_write   = (run_left != 8'd0 && word_full) || (state == CL_FLUSH && fill != 4'd0);
  assign store_address = {3'd0, word_index};
  assign store_data    = lengths_next;

  // OUTPUTS
  always_comb begin
    consume = '0;
    if (head_go) begin
      consume = 6'd14;
    end else if (clen_go) begin
      consume = 6'(3 * clen_fields);
    end else if (symbol_go) begin
      consume = {2'd0, symbol_consume};
    end
  end

  // The byte counts leave out the bits of a failing field or symbol. The checks here are the ones
  // that the late flags and check_error make, taken in the cycle of the step.
  assign consume_void = (head_go && (hlit_field > 9'd286 || hdist_field > 6'd30))
                        || (symbol_go && (symbol_overrun || repeat_error || decoded_next > total));

  // Errors reach the parser one cycle after they are found.
  always_comb begin
    check_error = 1'b0;
    check_code  = ERR_CODE_SET;
    if (state == CL_HEAD) begin
      if (head_go) begin
        check_error = hlit_field > 9'd286 || hdist_field > 6'd30;
      end else if (tail && count < 7'd14) begin
        check_error = 1'b1;
        check_code  = ERR_TRUNCATED;
      end
    end else if (state == CL_CLEN) begin
      if (tail && count < 7'(3 * clen_fields)) begin
        check_error = 1'b1;
        check_code  = ERR_TRUNCATED;
      end
    end else if (state == CL_ASSIGN) begin
      check_error = assign_index == 5'd0 && space != 11'd128;
    end else if (state == CL_SYMBOLS) begin
      if (late_repeat) begin
        check_error = 1'b1;
      end else if (late_overrun) begin
        check_error = 1'b1;
        check_code  = ERR_TRUNCATED;
      end else if (late_check && decoded > total) begin
        check_error = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort || start) begin
      error      <= 1'b0;
      error_code <= '0;
    end else begin
      error      <= check_error;
      error_code <= check_code;
    end
  end

  assign done      = state == CL_FLUSH;
  assign busy      = state != CL_IDLE;
  assign code_load = state == CL_ASSIGN || state == CL_CLEN || start;

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state <= CL_IDLE;
    end else begin
      case (state)
        CL_IDLE: begin
          if (start) begin
            state <= CL_HEAD;
          end
        end
        CL_HEAD: begin
          if (check_error) begin
            state <= CL_IDLE;
          end else if (head_go) begin
            state <= CL_CLEN;
          end
        end
        CL_CLEN: begin
          if (check_error) begin
            state <= CL_IDLE;
          end else if (clen_go && clen_left <= 5'd4) begin
            state <= CL_FIRST;
          end
        end
        CL_FIRST: begin
          if (length == 4'd8) begin
            state <= CL_ASSIGN;
          end
        end
        CL_ASSIGN: begin
          if (check_error) begin
            state <= CL_IDLE;
          end else if (assign_index == 5'd18) begin
            state <= CL_SYMBOLS;
          end
        end
        CL_SYMBOLS: begin
          if (check_error) begin
            state <= CL_IDLE;
          end else if (decoded == total && run_left == 8'd0 && !late_check) begin
            state <= CL_FLUSH;
          end
        end
        default: begin
          state <= CL_IDLE;
        end
      endcase
    end
  end

  // HEADER AND CODE-LENGTH CODE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hlit          <= '0;
      hdist         <= '0;
      total         <= '0;
      clen_position <= '0;
      clen_left     <= '0;
      length        <= '0;
      counted       <= '0;
      clen_counts   <= '0;
      code          <= '0;
      space         <= '0;
      next_code     <= '0;
      assign_index  <= '0;
    end else begin
      if (head_go) begin
        hlit          <= hlit_field;
        hdist         <= hdist_field;
        total         <= hlit_field + {3'd0, hdist_field};
        clen_position <= '0;
        clen_left     <= 5'd4 + {1'b0, window[13:10]};
      end
      if (clen_go) begin
        clen_position <= clen_position + {2'd0, clen_fields};
        clen_left     <= clen_left - {2'd0, clen_fields};
      end
      if (head_go) begin
        clen_counts <= '0;
      end else if (clen_go) begin
        for (int value = 1; value <= 7; value++) begin
          clen_counts[value] <= clen_counts[value] + {2'd0, field_counts[value]};
        end
      end
      if (state == CL_CLEN) begin
        length  <= 4'd1;
        code    <= '0;
        space   <= '0;
        counted <= '0;
      end else if (state == CL_FIRST) begin
        counted <= length == 4'd8 ? 5'd0 : clen_counts[length[2:0]];
        length  <= length + 4'd1;
        if (length != 4'd1) begin
          next_code[added_length] <= code;
          code                    <= 8'(({3'd0, code} + {6'd0, counted}) << 1);
          space                   <= space_next;
        end
      end
      if (state == CL_FIRST) begin
        assign_index <= '0;
      end else if (state == CL_ASSIGN) begin
        assign_index <= assign_index + 5'd1;
        if (clen[assign_index] != 3'd0) begin
          next_code[clen[assign_index]] <= next_code[clen[assign_index]] + 8'd1;
        end
      end
    end
  end

  // Code lengths and codes of the code-length code load only while the header is read
  logic code_clock;

  dse_clock_gate u_code_gate (
    .clk        (clk),
    .enable     (code_load),
    .test_enable(scan_en),
    .gclk       (code_clock)
  );

  always_ff @(posedge code_clock) begin
    if (start) begin
      clen <= '0;
    end else if (state == CL_CLEN && clen_go) begin
      for (int field = 0; field < 4; field++) begin
        if (3'(field) < clen_fields) begin
          clen[clen_symbol(clen_position + 5'(field))] <= window[3*field +: 3];
        end
      end
    end
    if (state == CL_ASSIGN && clen[assign_index] != 3'd0) begin
      rcode[assign_index] <= stream_code(next_code[clen[assign_index]], clen[assign_index]);
    end
  end

  // RUNS AND EXPANSION
  // The counts per length are added one cycle after the expansion, from registered parts of the run.
  // Every addition reads the count it writes, so runs of one value in a row need no bypass.
  logic       tally_valid;
  logic [3:0] tally_value;
  logic [4:0] tally_literals;
  logic [4:0] tally_distances;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      decoded         <= '0;
      previous        <= '0;
      run_value       <= '0;
      run_left        <= '0;
      run_fits        <= 1'b1;
      fill            <= '0;
      lengths         <= '0;
      position        <= '0;
      word_index      <= '0;
      tally_valid     <= 1'b0;
      tally_value     <= '0;
      tally_literals  <= '0;
      tally_distances <= '0;
      literal_counts  <= '0;
      distance_counts <= '0;
      eob_present     <= 1'b0;
      late_overrun    <= 1'b0;
      late_repeat     <= 1'b0;
      late_check      <= 1'b0;
    end else begin
      late_overrun <= symbol_go && symbol_overrun;
      late_repeat  <= symbol_go && repeat_error;
      late_check   <= symbol_go;
      run_left     <= run_left_next;
      fill         <= fill_next;
      run_fits     <= {1'b0, run_left_next} <= 9'd16 - {5'd0, fill_next};
      if (run_left != 8'd0) begin
        position <= position + {4'd0, take};
        if (word_full) begin
          lengths    <= '0;
          word_index <= word_index + 5'd1;
        end else begin
          lengths <= lengths_next;
        end
        if (run_value != 4'd0 && position <= 9'd256 && position + {4'd0, take} > 9'd256) begin
          eob_present <= 1'b1;
        end
      end
      tally_valid     <= run_left != 8'd0 && run_value != 4'd0;
      tally_value     <= run_value;
      tally_literals  <= literal_take;
      tally_distances <= distance_take;
      if (tally_valid) begin
        literal_counts[tally_value]  <= literal_counts[tally_value] + {4'd0, tally_literals};
        distance_counts[tally_value] <= distance_counts[tally_value] + tally_distances;
      end
      // A symbol that ends in an error still loads its run. The unit is then idle until the next
      // start, which clears it.
      if (symbol_go) begin
        run_value <= new_value;
        decoded   <= decoded_next;
        previous  <= new_value;
      end
    end
  end

endmodule
