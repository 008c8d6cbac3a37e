// Symbol decoder of fixed and dynamic blocks: the first-level lookup loop, distances and long codes.
module dse_symbol_decoder
  import dse_pkg::*;
  import dse_deflate_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start_fixed,
  input  logic               start_dynamic,
  input  logic               abort,
  input  logic               stall,

  input  logic [39:0]        window,
  input  logic [6:0]         count,
  input  logic               tail,
  output logic [5:0]         consume,

  input  logic [63:0]        low_rdata,
  input  logic [63:0]        high_rdata,
  input  logic [63:0]        table_rdata,
  output logic [7:0]         first_address,
  output logic [7:0]         table_address,

  input  logic [15:1][15:0]  literal_limits,
  input  logic [15:1][9:0]   literal_deltas,
  input  logic [15:10][15:0] distance_limits,
  input  logic [15:10][4:0]  distance_deltas,
  input  logic [29:0][4:0]   distance_list,
  input  logic [29:0][4:0]   distance_consume,

  output logic               eob,
  output logic               error,
  output logic               step_valid,
  output logic [2:0]         step_kind,
  output logic [31:0]        step_data,
  output logic [2:0]         step_count,
  output logic [4:0]         step_symbol,
  output logic [3:0]         step_offset,
  output logic [3:0]         step_extra,
  output logic               step_truncated
);

  typedef enum logic [3:0] {
    D_IDLE,
    D_PRIME,
    D_LIT,
    D_DIST,
    D_LONG_FIND,
    D_DIST_FIND,
    D_LONG_LIT,
    D_LONG_DIST,
    D_FIXED_LIT,
    D_FIXED_DIST
  } state_t;

  state_t state;
  state_t state_next;

  // READINESS
  // A step runs on the window register with at least 32 bits in it, which covers the step and the
  // 9 bits of the next index. A long distance takes up to 28 bits and waits for 40.
  logic step_ok;
  logic long_distance_ok;
  logic index_valid;
  logic truncated;

  assign step_ok          = !stall && !truncated && (count >= 7'd32 || tail);
  assign long_distance_ok = !stall && !truncated && (count >= 7'd40 || tail);

  // The index of the entries read in this cycle had all its bits in the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= count >= 7'd9 || tail;
    end
  end

  // LONG CODES
  logic [14:0]      code15;
  logic [15:10]     literal_below;
  logic [15:10]     distance_below;
  logic [15:10]     literal_hit;
  logic [15:10]     distance_hit;
  logic [9:0]       literal_long_position;
  logic [4:0]       distance_long_position;

  assign code15 = reverse15(window[14:0]);

  always_comb begin
    for (int index = 10; index <= 15; index++) begin
      literal_below[index]  = {1'b0, code15 >> (15 - index)} < literal_limits[index];
      distance_below[index] = {1'b0, code15 >> (15 - index)} < distance_limits[index];
    end
  end

  // The 15-bit value always lies below the limit of length 15 in a complete set.
  always_comb begin
    literal_hit[10]  = literal_below[10];
    distance_hit[10] = distance_below[10];
    for (int index = 11; index <= 15; index++) begin
      literal_hit[index]  = literal_below[index] && !literal_below[index - 1];
      distance_hit[index] = distance_below[index] && !distance_below[index - 1];
    end
  end

  // Sorted position of the code if it has length L, for every long length
  logic [15:10][9:0] literal_position_of;

  always_comb begin
    for (int index = 10; index <= 15; index++) begin
      literal_position_of[index] = literal_deltas[index] + 10'(code15 >> (15 - index));
    end
  end

  always_comb begin
    literal_long_position  = '0;
    distance_long_position = '0;
    for (int index = 10; index <= 15; index++) begin
      literal_long_position  = literal_long_position | ({10{literal_hit[index]}} & literal_position_of[index]);
      distance_long_position = distance_long_position
                               | ({5{distance_hit[index]}} & (distance_deltas[index] + 5'(code15 >> (15 - index))));
    end
    if (literal_hit == '0) begin
      literal_long_position = literal_position_of[15];
    end
    if (distance_hit == '0) begin
      distance_long_position = distance_deltas[15] + 5'(code15);
    end
  end

  // FIRST-LEVEL ENTRY
  // The entries are selected by registered bits of the index that addressed the macros. They equal
  // the window bits whenever the entry is used, and they keep the selects off the window register.
  logic [63:0] entry;
  logic [2:0]  entry_kind;
  logic        entry_high;
  logic [1:0]  distance_lane;

  logic [3:0]  entry_long_length;

  assign entry             = entry_high ? high_rdata : low_rdata;
  assign entry_kind        = entry[7:5];
  assign entry_long_length = entry[37:34];

  // DISTANCE ENTRY
  logic [15:0] distance_entry;
  logic [1:0]  distance_kind;

  assign distance_entry = table_rdata[16*distance_lane +: 16];
  assign distance_kind  = distance_entry[6:5];

  // SORTED SYMBOL OF A LONG LITERAL/LENGTH CODE
  logic [9:0]  long_position;
  logic [15:0] sorted_entry;
  logic [8:0]  sorted_symbol;
  logic [4:0]  sorted_consume;
  logic [2:0]  sorted_extra;

  assign sorted_entry   = table_rdata[16*long_position[1:0] +: 16];
  assign sorted_symbol  = sorted_entry[8:0];
  assign sorted_consume = sorted_entry[13:9];
  assign sorted_extra   = symbol_extra(sorted_symbol);

  // LONG DISTANCE CODE
  logic [3:0] distance_long_length;
  logic [4:0] long_distance_index;
  logic [3:0] long_distance_length;
  logic [4:0] long_distance_symbol;
  logic [4:0] long_distance_consume;

  always_comb begin
    distance_long_length = 4'd15;
    for (int index = 14; index >= 10; index--) begin
      if (distance_hit[index]) begin
        distance_long_length = 4'(index);
      end
    end
  end


  // FIXED CODES
  logic [2:0]  fixed_kind;
  logic [1:0]  fixed_count;
  logic [15:0] fixed_literals;
  logic [4:0]  fixed_consume;
  logic [4:0]  fixed_index;
  logic [3:0]  fixed_length;
  logic [2:0]  fixed_extra;
  logic        fixed_distance_invalid;
  logic [4:0]  fixed_distance_symbol;
  logic [3:0]  fixed_distance_extra;
  logic [4:0]  fixed_distance_consume;

  dse_fixed_decoder u_fixed (
    .bits               (window[17:0]),
    .kind               (fixed_kind),
    .literal_count      (fixed_count),
    .literals           (fixed_literals),
    .consume            (fixed_consume),
    .length_index       (fixed_index),
    .code_length        (fixed_length),
    .extra              (fixed_extra),
    .distance_invalid   (fixed_distance_invalid),
    .distance_symbol    (fixed_distance_symbol),
    .distance_extra_bits(fixed_distance_extra),
    .distance_consume   (fixed_distance_consume)
  );

  // STEP
  logic       go;
  logic [4:0] take;
  logic       take_overrun;
  logic       has_step;
  logic       step_eob;

  always_comb begin
    go          = 1'b0;
    has_step    = 1'b0;
    take        = '0;
    state_next  = state;
    step_kind   = STEP_LIT;
    step_data   = window[31:0];
    step_count  = 3'd1;
    step_symbol = '0;
    step_offset = '0;
    step_extra  = '0;
    step_eob    = 1'b0;
    case (state)
      D_PRIME: begin
        state_next = D_LIT;
      end
      D_LIT: begin
        go = step_ok && index_valid;
        if (entry_kind != ENTRY_LONG) begin
          take = entry[4:0];
        end
        case (entry_kind)
          ENTRY_LIT: begin
            has_step   = 1'b1;
            step_data  = {8'd0, entry[33:10]};
            step_count = {1'b0, entry[9:8]};
          end
          ENTRY_LEN: begin
            has_step    = 1'b1;
            step_kind   = STEP_LEN;
            step_symbol = entry[14:10];
            step_offset = entry[37:34];
            step_extra  = {1'b0, entry[48:46]};
            state_next  = D_DIST;
          end
          ENTRY_EOB: begin
            step_eob   = 1'b1;
            state_next = D_IDLE;
          end
          ENTRY_LONG: begin
            state_next = state_t'(entry_long_length != 4'd0 ? D_LONG_LIT : D_LONG_FIND);
          end
          default: begin
            has_step   = 1'b1;
            step_kind  = STEP_ERROR;
            step_data  = {28'd0, ERR_SYMBOL};
            state_next = D_IDLE;
          end
        endcase
      end
      D_DIST: begin
        go = step_ok && index_valid;
        if (distance_kind == DENTRY_LONG) begin
          state_next = D_DIST_FIND;
        end else begin
          take     = distance_entry[4:0];
          has_step = 1'b1;
          if (distance_kind == DENTRY_CODE) begin
            step_kind   = STEP_DIST;
            step_symbol = distance_entry[11:7];
            step_extra  = distance_entry[15:12];
            step_offset = 4'(distance_entry[4:0] - {1'b0, distance_entry[15:12]});
            state_next  = D_LIT;
          end else begin
            step_kind  = STEP_ERROR;
            step_data  = {28'd0, ERR_SYMBOL};
            state_next = D_IDLE;
          end
        end
      end
      D_LONG_FIND: begin
        state_next = D_LONG_LIT;
      end
      D_DIST_FIND: begin
        state_next = D_LONG_DIST;
      end
      D_LONG_LIT: begin
        go   = step_ok;
        take = sorted_consume;
        if (sorted_symbol < 9'd256) begin
          has_step   = 1'b1;
          step_data  = {24'd0, sorted_symbol[7:0]};
          state_next = D_LIT;
        end else if (sorted_symbol == 9'd256) begin
          step_eob   = 1'b1;
          state_next = D_IDLE;
        end else begin
          has_step    = 1'b1;
          step_kind   = STEP_LEN;
          step_symbol = 5'(sorted_symbol - 9'd257);
          step_offset = 4'(sorted_consume - {2'd0, sorted_extra});
          step_extra  = {1'b0, sorted_extra};
          state_next  = D_DIST;
        end
      end
      D_LONG_DIST: begin
        go          = long_distance_ok;
        has_step    = 1'b1;
        take        = long_distance_consume;
        step_kind   = STEP_DIST;
        step_symbol = long_distance_symbol;
        step_offset = long_distance_length;
        step_extra  = distance_extra(long_distance_symbol);
        state_next  = D_LIT;
      end
      D_FIXED_LIT: begin
        go       = step_ok;
        take     = fixed_consume;
        has_step = fixed_kind != ENTRY_EOB;
        case (fixed_kind)
          ENTRY_LIT: begin
            step_data  = {16'd0, fixed_literals};
            step_count = {1'b0, fixed_count};
          end
          ENTRY_LEN: begin
            step_kind   = STEP_LEN;
            step_symbol = fixed_index;
            step_offset = fixed_length;
            step_extra  = {1'b0, fixed_extra};
            state_next  = D_FIXED_DIST;
          end
          ENTRY_EOB: begin
            step_eob   = 1'b1;
            state_next = D_IDLE;
          end
          default: begin
            step_kind  = STEP_ERROR;
            step_data  = {28'd0, ERR_SYMBOL};
            state_next = D_IDLE;
          end
        endcase
      end
      D_FIXED_DIST: begin
        go       = step_ok;
        take     = fixed_distance_consume;
        has_step = 1'b1;
        if (fixed_distance_invalid) begin
          step_kind  = STEP_ERROR;
          step_data  = {28'd0, ERR_SYMBOL};
          state_next = D_IDLE;
        end else begin
          step_kind   = STEP_DIST;
          step_symbol = fixed_distance_symbol;
          step_offset = 4'd5;
          step_extra  = fixed_distance_extra;
          state_next  = D_FIXED_LIT;
        end
      end
      default: begin
      end
    endcase

    // A step in the tail that reads past the body is a truncation. Outside the tail the window holds
    // 32 bits or more, so only the low count bits are compared. The token pipeline turns the step into
    // the ERROR token, and the decoder stops in the next cycle, which keeps the compare off the step
    // fields and the state.
    take_overrun = count < 7'd32 && take > count[4:0];
    if (!go && state != D_PRIME && state != D_LONG_FIND && state != D_DIST_FIND) begin
      state_next = state;
    end
  end

  assign step_valid     = go && (has_step || take_overrun);
  assign step_truncated = take_overrun;

  // End-of-block and errors reach the parser one cycle later, which keeps the decode off its state.
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      eob       <= 1'b0;
      error     <= 1'b0;
      truncated <= 1'b0;
    end else begin
      truncated <= go && take_overrun;
      eob       <= go && step_eob && !take_overrun;
      error     <= go && ((has_step && step_kind == STEP_ERROR) || take_overrun);
    end
  end

  // Consumed bits as an AND-OR of the sources, so that a macro output passes two gates before the shift.
  // Long-code entries hold zero in their consumed field.
  logic       go_table;
  logic       go_fixed;
  logic [4:0] lit_take;
  logic [4:0] dist_take;
  logic [4:0] other_take;

  assign go_table = step_ok && index_valid;
  assign go_fixed = step_ok;

  assign lit_take  = {5{go_table}} & entry[4:0];
  assign dist_take = {5{go_table}} & distance_entry[4:0];

  always_comb begin
    other_take = '0;
    case (state)
      D_LONG_LIT:   other_take = {5{step_ok}} & sorted_consume;
      D_LONG_DIST:  other_take = {5{long_distance_ok}} & long_distance_consume;
      D_FIXED_LIT:  other_take = {5{go_fixed}} & fixed_consume;
      D_FIXED_DIST: other_take = {5{go_fixed}} & fixed_distance_consume;
      default:      other_take = '0;
    endcase
  end

  assign consume = {1'b0, ({5{state == D_LIT}} & lit_take) | ({5{state == D_DIST}} & dist_take) | other_take};

  // ADDRESSES
  // The macros are read only in the dynamic states, so their next index is shifted by the table-driven
  // part of the consumed bits alone. The index comes from the window register, which holds the 9 bits
  // after every step, so the refill stays off the loop.
  logic [4:0]  table_take;
  logic [39:0] index_window;
  logic [8:0]  index_next;

  // The fixed decoder is kept out of this sum even structurally, because timing cannot see that its
  // states exclude the table states.
  logic [4:0] long_take;

  assign long_take     = ({5{state == D_LONG_LIT && step_ok}} & sorted_consume)
                         | ({5{state == D_LONG_DIST && long_distance_ok}} & long_distance_consume);
  assign table_take    = ({5{state == D_LIT}} & lit_take) | ({5{state == D_DIST}} & dist_take) | long_take;
  assign index_window  = window >> table_take;
  assign index_next    = reverse9(index_window[8:0]);
  assign first_address = index_window[7:0];

  always_ff @(posedge clk) begin
    entry_high    <= index_window[8];
    distance_lane <= {index_window[7], index_window[8]};
  end

  // A long literal/length code whose entry gives its length reads the sorted symbol at once, from a
  // position formed from registers and selected by that length. Any other long code reads it from
  // the registered comparator result one cycle after the entry, so the comparators stay off the
  // macro address.
  logic [9:0] quick_position;

  always_comb begin
    quick_position = '0;
    for (int index = 10; index <= 15; index++) begin
      quick_position = quick_position | ({10{entry_long_length == 4'(index)}} & literal_position_of[index]);
    end
  end

  always_comb begin
    if (state == D_LIT && entry_kind == ENTRY_LONG && entry_long_length != 4'd0) begin
      table_address = quick_position[9:2];
    end else if (state == D_LONG_FIND || (state == D_LONG_LIT && !go)) begin
      table_address = long_position[9:2];
    end else begin
      table_address = {1'b0, index_next[8:2]};
    end
  end

`ifndef SYNTHESIS
  // Checks start after a reset of five cycles. From the power-up state the reset copies can pulse
  // for a cycle, which resets the units one after another.
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (consume == (go ? {1'b0, take} : 6'd0))
        else $error("consumed bits differ from the step");
      assert (state == D_FIXED_LIT || state == D_FIXED_DIST || consume == {1'b0, table_take})
        else $error("table index shifted by other bits than consumed");
      assert (!go || tail || count >= 7'd9 + {2'd0, take})
        else $error("next index reaches past the window");
      assert (!(go && state == D_LIT && entry_kind == ENTRY_LONG && entry_long_length != 4'd0)
              || quick_position == literal_long_position)
        else $error("long-code length in the entry differs from the comparators");
      assert (!(go && (state == D_LIT || state == D_DIST))
              || (entry_high == window[8] && distance_lane == {window[7], window[8]}))
        else $error("entry selected by other bits than the window's");
    end
  end
`endif

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state <= D_IDLE;
    end else begin
      if (state == D_IDLE) begin
        if (start_dynamic) begin
          state <= D_PRIME;
        end else if (start_fixed) begin
          state <= D_FIXED_LIT;
        end
      end else if (truncated) begin
        state <= D_IDLE;
      end else begin
        state <= state_next;
      end
    end
  end

  // A long code is found from the window in the cycle of its first-level entry and registered. The
  // sorted symbol of a literal/length code is read in the next cycle, and a distance symbol is
  // taken from the list into registers, so the step runs one cycle later still.
  always_ff @(posedge clk) begin
    if (state == D_LIT) begin
      long_position <= literal_long_position;
    end
    if (state == D_DIST) begin
      long_distance_index  <= distance_long_position;
      long_distance_length <= distance_long_length;
    end
    if (state == D_DIST_FIND) begin
      long_distance_symbol  <= distance_list[long_distance_index];
      long_distance_consume <= distance_consume[long_distance_index];
    end
  end

endmodule
