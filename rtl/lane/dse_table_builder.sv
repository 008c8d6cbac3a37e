// Table builder of a dynamic block: code-set checks, limits, sorted symbols, distance and first-level tables.
module dse_table_builder
  import dse_pkg::*;
  import dse_deflate_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               start,
  input  logic               abort,

  input  logic [8:0]         hlit,
  input  logic [5:0]         hdist,
  input  logic [15:1][8:0]   literal_counts,
  input  logic [15:1][4:0]   distance_counts,
  input  logic               eob_present,

  output logic               busy,
  output logic               error,
  output logic               done,

  // FIRST-LEVEL MACROS
  output logic               low_write,
  output logic [7:0]         low_address,
  output logic [63:0]        low_data,
  input  logic [63:0]        low_rdata,
  output logic               high_write,
  output logic [7:0]         high_address,
  output logic [63:0]        high_data,

  // DISTANCE AND SORTED-SYMBOL MACRO
  output logic               table_write,
  output logic [7:0]         table_address,
  output logic [63:0]        table_data,
  input  logic [63:0]        table_rdata,

  // LONG-CODE DECODE
  output logic [15:1][15:0]  literal_limits,
  output logic [15:1][9:0]   literal_deltas,
  output logic [15:10][15:0] distance_limits,
  output logic [15:10][4:0]  distance_deltas,
  output logic [29:0][4:0]   distance_list,
  output logic [29:0][4:0]   distance_consume
);

  typedef enum logic [3:0] {
    TB_IDLE,
    TB_LIMITS,
    TB_CHECK,
    TB_SORT_READ,
    TB_SORT_LOAD,
    TB_SORT_EMIT,
    TB_SORT_FLUSH,
    TB_DIST_START,
    TB_DIST,
    TB_DIST_FILL,
    TB_FIRST,
    TB_DONE
  } state_t;

  state_t state;

  // Writes to the third macro leave from a register, because the sort forms its words late in the cycle.
  logic        table_write_next;
  logic [7:0]  table_address_next;
  logic [63:0] table_data_next;
  logic        table_write_held;
  logic [7:0]  table_address_held;
  logic [63:0] table_data_held;

  // LIMITS
  // A limit is kept at the scale of its own length: a code of L bits has length L when it lies below
  // limit(L), the first code of length L plus the number of codes of that length.
  logic [3:0]  length;
  logic [16:0] literal_first;
  logic [16:0] distance_first;
  logic [16:0] literal_limit;
  logic [16:0] distance_limit;
  logic        literal_over;
  logic        distance_over;
  logic [9:0]  literal_offset;
  logic [4:0]  distance_offset;
  logic [8:0]  literal_count;
  logic [4:0]  distance_count;

  assign literal_count  = literal_counts[length];
  assign distance_count = distance_counts[length];
  assign literal_limit  = literal_first + {8'd0, literal_count};
  assign distance_limit = distance_first + {12'd0, distance_count};

  logic limits_load;
  logic limits_clock;

  assign limits_load = state == TB_LIMITS;

  dse_clock_gate u_limits_gate (
    .clk        (clk),
    .enable     (limits_load),
    .test_enable(scan_en),
    .gclk       (limits_clock)
  );

  // A limit of length L is at most 2^L, so the bits above L are written as zero and need no flops.
  always_ff @(posedge limits_clock) begin
    for (int index = 1; index <= 15; index++) begin
      if (length == 4'(index)) begin
        literal_limits[index] <= literal_limit[15:0] & 16'((17'd2 << index) - 17'd1);
        literal_deltas[index] <= SORTED_BASE + literal_offset - literal_first[9:0];
        if (index >= 10) begin
          distance_limits[index] <= distance_limit[15:0] & 16'((17'd2 << index) - 17'd1);
          distance_deltas[index] <= distance_offset - distance_first[4:0];
        end
      end
    end
  end

  // CODE-SET CHECKS
  logic literal_ok;
  logic distance_ok;
  logic distance_complete;
  logic distance_single;
  logic distance_empty;

  assign literal_ok        = eob_present && !literal_over
                             && (literal_first == 17'h10000
                                 || (literal_first == 17'h08000 && literal_counts[1] == 9'd1));
  assign distance_complete = !distance_over && distance_first == 17'h10000;
  assign distance_single   = !distance_over && distance_first == 17'h08000 && distance_counts[1] == 5'd1;
  assign distance_empty    = !distance_over && distance_first == 17'd0;
  assign distance_ok       = distance_complete || distance_single || distance_empty;
  assign error             = state == TB_CHECK && !(literal_ok && distance_ok);

  // SORT
  // A symbol is picked from the loaded word in one cycle and placed in the next, so that the
  // priority pick and the position update of its length are registered apart. Only the placing
  // stage reads and writes the positions, so symbols of one length in a row need no bypass.
  logic [8:0]        total;
  logic [4:0]        sort_word;
  logic [4:0]        sort_words;
  logic [63:0]       sort_lengths;
  logic [15:0]       sort_mask;
  logic [15:0]       load_mask;
  logic [8:0]        sort_base;
  logic [3:0]        sort_nibble;
  logic [8:0]        sort_symbol;
  logic [15:0]       sort_mask_next;
  logic [15:1][9:0]  next_position;
  logic [15:1][4:0]  distance_next;
  logic [404:0]      sort_buffer;    // rows 1 to 15 of three 9-bit symbols, row 1 lowest
  logic [2:0][8:0]   sort_row;
  logic [9:0]        sort_position;
  logic [3:0]        flush_length;
  logic              flushing;

  assign total      = hlit + {3'd0, hdist};
  assign sort_words = 5'((total + 9'd15) >> 4);

  always_comb begin
    for (int nibble = 0; nibble < 16; nibble++) begin
      load_mask[nibble] = low_rdata[4*nibble +: 4] != 4'd0
                          && {sort_word, 4'(nibble)} < total;
    end
  end

  always_comb begin
    sort_nibble = '0;
    for (int nibble = 15; nibble >= 0; nibble--) begin
      if (sort_mask[nibble]) begin
        sort_nibble = 4'(nibble);
      end
    end
  end

  assign sort_symbol    = {sort_base[8:4], sort_nibble};
  assign sort_mask_next = sort_mask & ~(16'd1 << sort_nibble);

  // Picked symbol
  logic       pick_valid;
  logic [8:0] pick_symbol;
  logic [3:0] pick_length;
  logic       pick_literal;
  logic [4:0] pick_distance;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      pick_valid    <= 1'b0;
      pick_symbol   <= '0;
      pick_length   <= '0;
      pick_literal  <= 1'b0;
      pick_distance <= '0;
    end else begin
      pick_valid <= state == TB_SORT_EMIT;
      if (state == TB_SORT_EMIT) begin
        pick_symbol   <= sort_symbol;
        pick_length   <= sort_lengths[4*sort_nibble +: 4];
        pick_literal  <= sort_symbol < hlit;
        pick_distance <= 5'(sort_symbol - hlit);
      end
    end
  end

  // The flush walks the lengths through the same buffer port, once the last literal pick is placed.
  // A distance pick uses other registers, so the flush runs beside it.
  logic [3:0] port_length;

  assign flushing      = state == TB_SORT_FLUSH && !(pick_valid && pick_literal);
  assign port_length   = flushing ? flush_length : pick_length;
  assign sort_position = next_position[port_length];

  // A sorted entry carries its code length plus extra bits, so that a long code needs no addition.
  function automatic logic [15:0] sorted_entry(input logic [8:0] symbol, input logic [3:0] code_length);
    sorted_entry = {2'd0, 5'({1'b0, code_length} + {2'd0, symbol_extra(symbol)}), symbol};
  endfunction

  // Word of a length region: buffered lanes below the current one
  logic [63:0] sort_word_data;
  logic        sort_write;

  // Rows are picked by loops over part-selects, which every simulator takes.
  always_comb begin
    sort_row = '0;
    for (int row = 1; row < 16; row++) begin
      if (4'(row) == port_length) begin
        sort_row = sort_buffer[27*(row-1) +: 27];
      end
    end
  end

  always_comb begin
    sort_word_data = '0;
    sort_write     = 1'b0;
    if (pick_valid && pick_literal) begin
      for (int lane = 0; lane < 3; lane++) begin
        if (2'(lane) < sort_position[1:0]) begin
          sort_word_data[16*lane +: 16] = sorted_entry(sort_row[lane], port_length);
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (2'(lane) == sort_position[1:0]) begin
          sort_word_data[16*lane +: 16] = sorted_entry(pick_symbol, port_length);
        end
      end
      sort_write = sort_position[1:0] == 2'd3;
    end else if (flushing) begin
      for (int lane = 0; lane < 3; lane++) begin
        if (2'(lane) < sort_position[1:0]) begin
          sort_word_data[16*lane +: 16] = sorted_entry(sort_row[lane], port_length);
        end
      end
      sort_write = sort_position[1:0] != 2'd0;
    end
  end

  logic sort_load;
  logic sort_clock;

  assign sort_load = limits_load || pick_valid;

  dse_clock_gate u_sort_gate (
    .clk        (clk),
    .enable     (sort_load),
    .test_enable(scan_en),
    .gclk       (sort_clock)
  );

  always_ff @(posedge sort_clock) begin
    if (limits_load) begin
      next_position[length] <= SORTED_BASE + literal_offset;
      distance_next[length] <= distance_offset;
    end else if (pick_literal) begin
      next_position[pick_length] <= sort_position + 10'd1;
      for (int row = 1; row < 16; row++) begin
        for (int lane = 0; lane < 3; lane++) begin
          if (4'(row) == pick_length && 2'(lane) == sort_position[1:0]) begin
            sort_buffer[27*(row-1) + 9*lane +: 9] <= pick_symbol;
          end
        end
      end
    end else begin
      distance_next[pick_length]                  <= distance_next[pick_length] + 5'd1;
      distance_list[distance_next[pick_length]]    <= pick_distance;
      distance_consume[distance_next[pick_length]] <= {1'b0, pick_length} + {1'b0, distance_extra(pick_distance)};
    end
  end

  // DISTANCE TABLE
  logic [9:0]       walk_position;
  logic [4:0]       walk_index;
  logic [3:0]       walk_length;
  logic [4:0]       walk_left;
  logic [2:0][15:0] walk_buffer;
  logic [4:0]       walk_symbol;
  logic [3:0]       walk_extra;
  logic [15:0]      walk_entry;
  logic [15:0]      fill_entry;
  logic [3:0]       walk_next_length;
  logic             walk_next_found;
  logic             walk_code_done;
  logic [63:0]      walk_data;
  logic             walk_write;
  logic [9:0]       walk_step;
  logic [3:0]       first_length;
  logic             first_found;

  // First and next distance lengths of at most 9 bits that have codes
  always_comb begin
    first_length = 4'd1;
    first_found  = 1'b0;
    for (int index = 9; index >= 1; index--) begin
      if (distance_counts[index] != 5'd0) begin
        first_length = 4'(index);
        first_found  = 1'b1;
      end
    end
  end

  always_comb begin
    walk_next_length = walk_length;
    walk_next_found  = 1'b0;
    for (int index = 9; index >= 1; index--) begin
      if (4'(index) > walk_length && distance_counts[index] != 5'd0) begin
        walk_next_length = 4'(index);
        walk_next_found  = 1'b1;
      end
    end
  end

  assign walk_symbol = distance_list[walk_index];
  assign walk_extra  = distance_extra(walk_symbol);
  assign walk_entry  = {walk_extra, walk_symbol, DENTRY_CODE, 5'({1'b0, walk_length} + {1'b0, walk_extra})};
  assign fill_entry  = distance_complete ? {9'd0, DENTRY_LONG, 5'd0}
                                         : {9'd0, DENTRY_INVALID, 4'd0, distance_single};

  always_comb begin
    walk_data      = '0;
    walk_write     = 1'b0;
    walk_code_done = 1'b1;
    walk_step      = 10'd1;
    if (state == TB_DIST) begin
      if (walk_length <= 4'd7) begin
        walk_data      = {4{walk_entry}};
        walk_write     = 1'b1;
        walk_step      = 10'd4;
        walk_code_done = ((walk_position + 10'd4) & ((10'd1 << (4'd9 - walk_length)) - 10'd1)) == 10'd0;
      end else if (walk_length == 4'd8) begin
        walk_data      = {walk_entry, walk_entry, walk_buffer[1], walk_buffer[0]};
        walk_write     = walk_position[1:0] == 2'd2;
        walk_step      = 10'd2;
      end else begin
        walk_data      = {walk_entry, walk_buffer[2], walk_buffer[1], walk_buffer[0]};
        walk_write     = walk_position[1:0] == 2'd3;
      end
    end else if (state == TB_DIST_FILL) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (2'(lane) < walk_position[1:0]) begin
          walk_data[16*lane +: 16] = walk_buffer[lane];
        end else begin
          walk_data[16*lane +: 16] = fill_entry;
        end
      end
      walk_write = 1'b1;
    end
  end

  // FIRST-LEVEL TABLE
  logic [9:0]  first_index;
  logic [8:0]  first_code;
  logic [15:0] first_value;
  logic [9:1]  first_below;
  logic [3:0]  first_code_length;
  logic        first_short;
  logic [1:0]  first_kind;
  logic [9:0]  first_position;
  logic [8:0]  first_rest;
  logic        first_issue;

  assign first_code  = reverse9(first_index[8:0]);
  assign first_value = {1'b0, first_code, 6'd0};

  always_comb begin
    for (int index = 1; index <= 9; index++) begin
      first_below[index] = {7'd0, first_code >> (9 - index)} < literal_limits[index];
    end
  end

  // A long-code entry carries the code length when every code under its 9-bit prefix has the same
  // one, that is when the first and the last 15-bit value of the prefix have the same length. The
  // decoder then reads the sorted symbol at once. Otherwise the field is zero, and the pipeline
  // carries length 9 in its place.
  logic [15:10] low_below;
  logic [15:10] high_below;
  logic [3:0]   low_length;
  logic [3:0]   high_length;

  always_comb begin
    for (int index = 10; index <= 15; index++) begin
      low_below[index]  = 16'({first_code, 6'd0} >> (15 - index)) < literal_limits[index];
      high_below[index] = 16'({first_code, 6'h3F} >> (15 - index)) < literal_limits[index];
    end
    low_length  = 4'd0;
    high_length = 4'd0;
    for (int index = 15; index >= 10; index--) begin
      if (low_below[index]) begin
        low_length = 4'(index);
      end
      if (high_below[index]) begin
        high_length = 4'(index);
      end
    end
  end

  always_comb begin
    first_code_length = (low_length == high_length && high_length != 4'd0) ? high_length : 4'd9;
    first_short       = 1'b0;
    for (int index = 9; index >= 1; index--) begin
      if (first_below[index]) begin
        first_code_length = 4'(index);
        first_short       = 1'b1;
      end
    end
  end

  // Kinds carried to the second stage: 0 short code, 1 long code, 2 invalid
  assign first_kind = first_short ? 2'd0 : (first_value < literal_limits[15] ? 2'd1 : 2'd2);

  // The length of an entry's first code is registered, then its sorted position, and only then are
  // the macros read, so that the limit compares and the position sum stay off the address pins. A
  // read waits while the last stage writes the low macro, which is also the port of the following
  // entries.
  logic       find_valid;
  logic [8:0] find_index;
  logic [3:0] find_length;
  logic [1:0] find_kind;
  logic       find_take;

  assign first_position = literal_deltas[find_length] + 10'(reverse9(find_index) >> (4'd9 - find_length));
  assign first_rest     = find_index >> find_length;

  logic       look_valid;
  logic [8:0] look_index;
  logic [3:0] look_length;
  logic [9:0] look_position;
  logic [1:0] look_kind;
  logic [7:0] look_rest;
  logic       look_read;

  logic       stage_valid;
  logic [8:0] stage_index;
  logic [3:0] stage_length;
  logic [1:0] stage_lane;
  logic [1:0] stage_kind;

  // The first two stages use no macro, so they fill while the distance table is written.
  logic first_early;

  assign first_early = state == TB_DIST || state == TB_DIST_FILL || state == TB_FIRST;
  assign look_read   = look_valid && state == TB_FIRST && !table_write_held && !(stage_valid && !stage_index[8]);
  assign find_take   = find_valid && (!look_valid || look_read);
  assign first_issue = first_early && first_index < 10'd512 && (!find_valid || find_take);

  // Second stage: symbol from the sorted list, following literals from the entry of the rest
  logic [15:0] stage_sorted;
  logic [8:0]  stage_symbol;
  logic [2:0]  stage_extra;
  logic [63:0] rest;
  logic        rest_literal;
  logic [7:0]  second_literal;
  logic [3:0]  second_length;
  logic        second_valid;
  logic [7:0]  third_literal;
  logic [3:0]  third_length;
  logic        third_valid;
  logic        take_second;
  logic        take_third;
  logic [63:0] entry;

  assign stage_sorted = table_rdata[16*stage_lane +: 16];
  assign stage_symbol = stage_sorted[8:0];
  assign stage_extra  = symbol_extra(stage_symbol);
  assign rest         = low_rdata;
  assign rest_literal = rest[7:5] == ENTRY_LIT;

  always_comb begin
    if (stage_index == 9'd0) begin
      second_literal = stage_symbol[7:0];
      second_length  = stage_length;
      second_valid   = 1'b1;
      third_literal  = stage_symbol[7:0];
      third_length   = stage_length;
      third_valid    = 1'b1;
    end else begin
      second_literal = rest[17:10];
      second_length  = rest[37:34];
      second_valid   = rest_literal;
      third_literal  = rest[25:18];
      third_length   = rest[41:38];
      third_valid    = rest_literal && rest[9:8] >= 2'd2;
    end
  end

  assign take_second = second_valid && {1'b0, stage_length} + {1'b0, second_length} <= 5'd9;
  assign take_third  = take_second && third_valid
                       && {1'b0, stage_length} + {1'b0, second_length} + {1'b0, third_length} <= 5'd9;

  always_comb begin
    entry = '0;
    if (stage_kind == 2'd1) begin
      entry[7:5]   = ENTRY_LONG;
      entry[37:34] = stage_length == 4'd9 ? 4'd0 : stage_length;
    end else if (stage_kind == 2'd2) begin
      entry[4:0] = 5'd1;
      entry[7:5] = ENTRY_INVALID;
    end else if (stage_symbol < 9'd256) begin
      entry[7:5]   = ENTRY_LIT;
      entry[17:10] = stage_symbol[7:0];
      entry[37:34] = stage_length;
      entry[9:8]   = 2'd1;
      entry[4:0]   = {1'b0, stage_length};
      if (take_second) begin
        entry[25:18] = second_literal;
        entry[41:38] = second_length;
        entry[9:8]   = 2'd2;
        entry[4:0]   = {1'b0, stage_length} + {1'b0, second_length};
      end
      if (take_third) begin
        entry[33:26] = third_literal;
        entry[45:42] = third_length;
        entry[9:8]   = 2'd3;
        entry[4:0]   = {1'b0, stage_length} + {1'b0, second_length} + {1'b0, third_length};
      end
    end else if (stage_symbol == 9'd256) begin
      entry[7:5]   = ENTRY_EOB;
      entry[37:34] = stage_length;
      entry[4:0]   = {1'b0, stage_length};
    end else begin
      entry[7:5]   = ENTRY_LEN;
      entry[14:10] = 5'(stage_symbol - 9'd257);
      entry[37:34] = stage_length;
      entry[48:46] = stage_extra;
      entry[4:0]   = {1'b0, stage_length} + {2'd0, stage_extra};
    end
  end

  // MACRO PORTS
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      table_write_held   <= 1'b0;
      table_address_held <= '0;
      table_data_held    <= '0;
    end else begin
      table_write_held   <= table_write_next;
      table_address_held <= table_address_next;
      table_data_held    <= table_data_next;
    end
  end

  always_comb begin
    table_write   = table_write_held;
    table_address = table_write_held ? table_address_held : look_position[9:2];
    table_data    = table_data_held;
  end

  always_comb begin
    low_write     = 1'b0;
    low_address   = '0;
    low_data      = entry;
    high_write    = 1'b0;
    high_address  = stage_index[7:0];
    high_data     = entry;
    table_write_next   = 1'b0;
    table_address_next = '0;
    table_data_next    = '0;
    case (state)
      TB_SORT_READ,
      TB_SORT_EMIT: begin
        low_address        = {3'd0, sort_word};
        table_write_next   = sort_write;
        table_address_next = sort_position[9:2];
        table_data_next    = sort_word_data;
      end
      TB_SORT_LOAD: begin
        low_address        = {3'd0, sort_word + 5'd1};
        table_write_next   = sort_write;
        table_address_next = sort_position[9:2];
        table_data_next    = sort_word_data;
      end
      TB_SORT_FLUSH: begin
        table_write_next   = sort_write;
        table_address_next = sort_position[9:2];
        table_data_next    = sort_word_data;
      end
      TB_DIST,
      TB_DIST_FILL: begin
        table_write_next   = walk_write;
        table_address_next = walk_position[9:2];
        table_data_next    = walk_data;
      end
      TB_FIRST: begin
        if (stage_valid && !stage_index[8]) begin
          low_write   = 1'b1;
          low_address = stage_index[7:0];
        end else begin
          low_address = look_rest;
        end
        high_write = stage_valid && stage_index[8];
      end
      default: begin
      end
    endcase
  end

  assign done = state == TB_DONE;
  assign busy = state != TB_IDLE;

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state <= TB_IDLE;
    end else begin
      case (state)
        TB_IDLE: begin
          if (start) begin
            state <= TB_LIMITS;
          end
        end
        TB_LIMITS: begin
          if (length == 4'd15) begin
            state <= TB_CHECK;
          end
        end
        TB_CHECK: begin
          state <= state_t'(error ? TB_IDLE : TB_SORT_READ);
        end
        TB_SORT_READ: begin
          state <= TB_SORT_LOAD;
        end
        TB_SORT_LOAD: begin
          if (load_mask != 16'd0) begin
            state <= TB_SORT_EMIT;
          end else if (sort_word + 5'd1 == sort_words) begin
            state <= TB_SORT_FLUSH;
          end
        end
        TB_SORT_EMIT: begin
          if (sort_mask_next == 16'd0) begin
            state <= state_t'(sort_word == sort_words ? TB_SORT_FLUSH : TB_SORT_LOAD);
          end
        end
        TB_SORT_FLUSH: begin
          if (flushing && flush_length == 4'd15) begin
            state <= TB_DIST_START;
          end
        end
        TB_DIST_START: begin
          state <= state_t'(first_found ? TB_DIST : TB_DIST_FILL);
        end
        TB_DIST: begin
          if (walk_code_done && walk_left == 5'd1 && !walk_next_found) begin
            state <= state_t'(walk_position + walk_step == 10'd512 ? TB_FIRST : TB_DIST_FILL);
          end
        end
        TB_DIST_FILL: begin
          if (walk_position[9:2] == 8'd127) begin
            state <= TB_FIRST;
          end
        end
        TB_FIRST: begin
          if (first_index == 10'd512 && !find_valid && !look_valid && !stage_valid) begin
            state <= TB_DONE;
          end
        end
        default: begin
          state <= TB_IDLE;
        end
      endcase
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length          <= '0;
      literal_first   <= '0;
      distance_first  <= '0;
      literal_over    <= 1'b0;
      distance_over   <= 1'b0;
      literal_offset  <= '0;
      distance_offset <= '0;
      sort_word       <= '0;
      sort_mask       <= '0;
      sort_lengths    <= '0;
      sort_base       <= '0;
      flush_length    <= '0;
      walk_position   <= '0;
      walk_index      <= '0;
      walk_length     <= '0;
      walk_left       <= '0;
      walk_buffer     <= '0;
      first_index     <= '0;
      find_valid      <= 1'b0;
      find_index      <= '0;
      find_length     <= '0;
      find_kind       <= '0;
      look_valid      <= 1'b0;
      look_index      <= '0;
      look_length     <= '0;
      look_position   <= '0;
      look_kind       <= '0;
      look_rest       <= '0;
      stage_valid     <= 1'b0;
      stage_index     <= '0;
      stage_length    <= '0;
      stage_lane      <= '0;
      stage_kind      <= '0;
    end else begin
      if (start) begin
        length          <= 4'd1;
        literal_first   <= '0;
        distance_first  <= '0;
        literal_over    <= 1'b0;
        distance_over   <= 1'b0;
        literal_offset  <= '0;
        distance_offset <= '0;
      end else if (state == TB_LIMITS) begin
        // After length 15 the first-code registers hold twice the final limit. A set over-subscribed
        // at length L leaves first(L + 1) above 2^(L + 1), so the first code of each length is checked
        // instead of its limit, and the completeness test after length 15 covers the last length.
        // The registers drop the carry, so an over-subscribed set can end on any value, zero included,
        // and each final test needs the over flag clear.
        literal_first   <= {literal_limit[15:0], 1'b0};
        distance_first  <= {distance_limit[15:0], 1'b0};
        literal_over    <= literal_over || literal_first > (17'd1 << length);
        distance_over   <= distance_over || distance_first > (17'd1 << length);
        literal_offset  <= literal_offset + {1'b0, (literal_count + 9'd3) & 9'h1FC};
        distance_offset <= distance_offset + distance_count;
        if (length != 4'd15) begin
          length <= length + 4'd1;
        end
      end

      if (state == TB_CHECK) begin
        sort_word <= '0;
      end else if (state == TB_SORT_LOAD) begin
        sort_lengths <= low_rdata;
        sort_mask    <= load_mask;
        sort_base    <= {sort_word, 4'd0};
        sort_word    <= sort_word + 5'd1;
      end else if (state == TB_SORT_EMIT) begin
        sort_mask <= sort_mask_next;
      end

      if (state == TB_SORT_LOAD) begin
        flush_length <= 4'd1;
      end else if (flushing) begin
        flush_length <= flush_length + 4'd1;
      end

      if (state == TB_DIST_START) begin
        walk_position <= '0;
        walk_index    <= '0;
        walk_length   <= first_length;
        walk_left     <= distance_counts[first_length];
      end else if (state == TB_DIST) begin
        walk_position <= walk_position + walk_step;
        if (!walk_write) begin
          walk_buffer[walk_position[1:0]] <= walk_entry;
          if (walk_length == 4'd8) begin
            walk_buffer[1] <= walk_entry;
          end
        end
        if (walk_code_done) begin
          walk_index <= walk_index + 5'd1;
          walk_left  <= walk_left - 5'd1;
          if (walk_left == 5'd1) begin
            walk_length <= walk_next_length;
            walk_left   <= distance_counts[walk_next_length];
          end
        end
      end else if (state == TB_DIST_FILL) begin
        walk_position <= {walk_position[9:2] + 8'd1, 2'd0};
      end

      if (state == TB_DIST_START) begin
        first_index <= '0;
        find_valid  <= 1'b0;
        look_valid  <= 1'b0;
        stage_valid <= 1'b0;
      end else if (first_early) begin
        if (first_issue) begin
          first_index <= first_index + 10'd1;
          find_index  <= first_index[8:0];
          find_length <= first_code_length;
          find_kind   <= first_kind;
        end
        if (first_issue) begin
          find_valid <= 1'b1;
        end else if (find_take) begin
          find_valid <= 1'b0;
        end
        if (find_take) begin
          look_index    <= find_index;
          look_length   <= find_length;
          look_position <= first_position;
          look_kind     <= find_kind;
          look_rest     <= first_rest[7:0];
        end
        if (find_take) begin
          look_valid <= 1'b1;
        end else if (look_read) begin
          look_valid <= 1'b0;
        end
        stage_valid <= look_read;
        if (look_read) begin
          stage_index  <= look_index;
          stage_length <= look_length;
          stage_lane   <= look_position[1:0];
          stage_kind   <= look_kind;
        end
      end
    end
  end

endmodule
