// Decoder half of a lane: input FIFO, bit window, body control, table build, symbol decoder and tokens.
module dse_lane_front
  import dse_deflate_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_keep,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [1:0]  in_format,
  input  logic [7:0]  in_tag,
  output logic        in_ready,

  output logic        tok_valid,
  output logic [2:0]  tok_kind,
  output logic [31:0] tok_data,
  output logic [31:0] tok_aux,
  output logic [2:0]  tok_count,
  output logic [8:0]  tok_len,
  output logic [15:0] tok_dist,
  input  logic        tok_ready,

  output logic [31:0] in_bytes,
  output logic [31:0] out_bytes,
  output logic        block_seen,
  output logic        header_busy
);

  // INPUT FIFO
  logic        head_valid;
  logic [31:0] head_data;
  logic [2:0]  head_bytes;
  logic        head_first;
  logic        head_last;
  logic [1:0]  head_format;
  logic [7:0]  head_tag;
  logic        pop;

  dse_input_fifo u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_keep    (in_keep),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_format  (in_format),
    .in_tag     (in_tag),
    .in_ready   (in_ready),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_bytes (head_bytes),
    .head_first (head_first),
    .head_last  (head_last),
    .head_format(head_format),
    .head_tag   (head_tag),
    .pop        (pop)
  );

  // BIT WINDOW
  logic        window_clear;
  logic        body_active;
  logic        discard;
  logic [5:0]  consume;
  logic [95:0] window;
  logic [6:0]  count;
  logic        tail;
  logic [2:0]  bit_phase;

  dse_bit_window u_window (
    .clk         (clk),
    .rst_n       (rst_n),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_bytes  (head_bytes),
    .head_last   (head_last),
    .pop         (pop),
    .clear       (window_clear),
    .active      (body_active),
    .discard     (discard),
    .consume     (consume),
    .window      (window),
    .count       (count),
    .tail        (tail),
    .bit_phase   (bit_phase)
  );

  // TOKEN PIPELINE
  logic        step_valid;
  logic [2:0]  step_kind;
  logic [31:0] step_data;
  logic [2:0]  step_count;
  logic [4:0]  step_symbol;
  logic [3:0]  step_offset;
  logic [3:0]  step_extra;
  logic        step_truncated;
  logic [31:0] end_aux;
  logic        stall;
  logic        pipe_empty;
  logic        kill;
  logic        parser_void;
  logic        parser_defer;
  logic        lengths_void;

  dse_token_stage u_tokens (
    .clk           (clk),
    .rst_n         (rst_n),
    .step_valid    (step_valid),
    .step_kind     (step_kind),
    .step_data     (step_data),
    .step_count    (step_count),
    .step_symbol   (step_symbol),
    .step_offset   (step_offset),
    .step_extra    (step_extra),
    .step_truncated(step_truncated),
    .end_aux       (end_aux),
    .consume       (consume),
    .bit_phase     (bit_phase),
    .consume_void  (parser_void | lengths_void),
    .consume_defer (parser_defer),
    .stall         (stall),
    .empty         (pipe_empty),
    .kill          (kill),
    .tok_valid     (tok_valid),
    .tok_kind      (tok_kind),
    .tok_data      (tok_data),
    .tok_aux       (tok_aux),
    .tok_count     (tok_count),
    .tok_len       (tok_len),
    .tok_dist      (tok_dist),
    .tok_ready     (tok_ready),
    .in_bytes      (in_bytes),
    .out_bytes     (out_bytes)
  );

  // BODY CONTROL
  logic [5:0]  parser_consume;
  logic        parser_step_valid;
  logic [2:0]  parser_step_kind;
  logic [31:0] parser_step_data;
  logic [2:0]  parser_step_count;
  logic        lengths_start;
  logic        lengths_done;
  logic        lengths_error;
  logic [3:0]  lengths_error_code;
  logic        tables_start;
  logic        tables_done;
  logic        tables_error;
  logic        decode_fixed;
  logic        decode_dynamic;
  logic        decode_eob;
  logic        decode_error;
  logic        abort;

  dse_block_parser u_parser (
    .clk               (clk),
    .rst_n             (rst_n),
    .head_valid        (head_valid),
    .head_format       (head_format),
    .head_tag          (head_tag),
    .window            (window[31:0]),
    .count             (count),
    .tail              (tail),
    .bit_phase         (bit_phase),
    .consume           (parser_consume),
    .window_clear      (window_clear),
    .body_active       (body_active),
    .discard           (discard),
    .consume_void      (parser_void),
    .consume_defer     (parser_defer),
    .stall             (stall),
    .pipe_empty        (pipe_empty),
    .kill              (kill),
    .step_valid        (parser_step_valid),
    .step_kind         (parser_step_kind),
    .step_data         (parser_step_data),
    .step_count        (parser_step_count),
    .end_aux           (end_aux),
    .lengths_start     (lengths_start),
    .lengths_done      (lengths_done),
    .lengths_error     (lengths_error),
    .lengths_error_code(lengths_error_code),
    .tables_start      (tables_start),
    .tables_done       (tables_done),
    .tables_error      (tables_error),
    .decode_fixed      (decode_fixed),
    .decode_dynamic    (decode_dynamic),
    .decode_eob        (decode_eob),
    .decode_error      (decode_error),
    .abort             (abort),
    .header_busy       (header_busy),
    .block_seen        (block_seen)
  );

  // CODE LENGTHS
  logic [5:0]             lengths_consume;
  logic                   lengths_busy;
  logic [8:0]             hlit;
  logic [5:0]             hdist;
  logic [15:1][8:0]       literal_counts;
  logic [15:1][4:0]       distance_counts;
  logic                   eob_present;
  logic                   store_write;
  logic [7:0]             store_address;
  logic [63:0]            store_data;

  dse_code_lengths u_lengths (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (lengths_start),
    .abort          (abort),
    .stall          (stall),
    .window         (window[15:0]),
    .count          (count),
    .tail           (tail),
    .consume        (lengths_consume),
    .consume_void   (lengths_void),
    .busy           (lengths_busy),
    .error          (lengths_error),
    .error_code     (lengths_error_code),
    .done           (lengths_done),
    .hlit           (hlit),
    .hdist          (hdist),
    .literal_counts (literal_counts),
    .distance_counts(distance_counts),
    .eob_present    (eob_present),
    .store_write    (store_write),
    .store_address  (store_address),
    .store_data     (store_data)
  );

  // TABLE BUILD
  logic                   tables_busy;
  logic                   build_low_write;
  logic [7:0]             build_low_address;
  logic [63:0]            build_low_data;
  logic                   build_high_write;
  logic [7:0]             build_high_address;
  logic [63:0]            build_high_data;
  logic                   build_table_write;
  logic [7:0]             build_table_address;
  logic [63:0]            build_table_data;
  logic [63:0]            low_rdata;
  logic [63:0]            high_rdata;
  logic [63:0]            table_rdata;
  logic [15:1][15:0]      literal_limits;
  logic [15:1][9:0]       literal_deltas;
  logic [15:10][15:0]     distance_limits;
  logic [15:10][4:0]      distance_deltas;
  logic [29:0][4:0]       distance_list;
  logic [29:0][4:0]       distance_consume;

  dse_table_builder u_builder (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (tables_start),
    .abort          (abort),
    .hlit           (hlit),
    .hdist          (hdist),
    .literal_counts (literal_counts),
    .distance_counts(distance_counts),
    .eob_present    (eob_present),
    .busy           (tables_busy),
    .error          (tables_error),
    .done           (tables_done),
    .low_write      (build_low_write),
    .low_address    (build_low_address),
    .low_data       (build_low_data),
    .low_rdata      (low_rdata),
    .high_write     (build_high_write),
    .high_address   (build_high_address),
    .high_data      (build_high_data),
    .table_write    (build_table_write),
    .table_address  (build_table_address),
    .table_data     (build_table_data),
    .table_rdata    (table_rdata),
    .literal_limits (literal_limits),
    .literal_deltas (literal_deltas),
    .distance_limits(distance_limits),
    .distance_deltas(distance_deltas),
    .distance_list  (distance_list),
    .distance_consume(distance_consume)
  );

  // SYMBOL DECODER
  logic [5:0]  decode_consume;
  logic [7:0]  decode_first_address;
  logic [7:0]  decode_table_address;
  logic        decode_step_valid;
  logic [2:0]  decode_step_kind;
  logic [31:0] decode_step_data;
  logic [2:0]  decode_step_count;
  logic        decode_step_truncated;

  dse_symbol_decoder u_decoder (
    .clk            (clk),
    .rst_n          (rst_n),
    .start_fixed    (decode_fixed),
    .start_dynamic  (decode_dynamic),
    .abort          (abort),
    .stall          (stall),
    .window         (window[39:0]),
    .count          (count),
    .tail           (tail),
    .consume        (decode_consume),
    .low_rdata      (low_rdata),
    .high_rdata     (high_rdata),
    .table_rdata    (table_rdata),
    .first_address  (decode_first_address),
    .table_address  (decode_table_address),
    .literal_limits (literal_limits),
    .literal_deltas (literal_deltas),
    .distance_limits(distance_limits),
    .distance_deltas(distance_deltas),
    .distance_list  (distance_list),
    .distance_consume(distance_consume),
    .eob            (decode_eob),
    .error          (decode_error),
    .step_valid     (decode_step_valid),
    .step_kind      (decode_step_kind),
    .step_data      (decode_step_data),
    .step_count     (decode_step_count),
    .step_symbol    (step_symbol),
    .step_offset    (step_offset),
    .step_extra     (step_extra),
    .step_truncated (decode_step_truncated)
  );

  // Only one unit consumes window bits or takes a step in a cycle
  assign consume        = parser_consume | lengths_consume | decode_consume;
  assign step_valid     = parser_step_valid | decode_step_valid;
  assign step_kind      = decode_step_valid ? decode_step_kind : parser_step_kind;
  assign step_data      = decode_step_valid ? decode_step_data : parser_step_data;
  assign step_count     = decode_step_valid ? decode_step_count : parser_step_count;
  assign step_truncated = decode_step_valid && decode_step_truncated;

  // TABLE MACROS
  logic        low_write;
  logic [7:0]  low_address;
  logic [63:0] low_data;
  logic        high_write;
  logic [7:0]  high_address;
  logic        table_write;
  logic [7:0]  table_address;

  always_comb begin
    low_write     = 1'b0;
    low_address   = decode_first_address;
    low_data      = store_data;
    high_write    = 1'b0;
    high_address  = decode_first_address;
    table_write   = 1'b0;
    table_address = decode_table_address;
    if (lengths_busy) begin
      low_write   = store_write;
      low_address = store_address;
    end else if (tables_busy) begin
      low_write     = build_low_write;
      low_address   = build_low_address;
      low_data      = build_low_data;
      high_write    = build_high_write;
      high_address  = build_high_address;
      table_write   = build_table_write;
      table_address = build_table_address;
    end
  end

  dse_sram_256x64 u_first_low (
    .clk  (clk),
    .ce   (1'b1),
    .we   (low_write),
    .addr (low_address),
    .wdata(low_data),
    .rdata(low_rdata)
  );

  dse_sram_256x64 u_first_high (
    .clk  (clk),
    .ce   (1'b1),
    .we   (high_write),
    .addr (high_address),
    .wdata(build_high_data),
    .rdata(high_rdata)
  );

  dse_sram_256x64 u_table (
    .clk  (clk),
    .ce   (1'b1),
    .we   (table_write),
    .addr (table_address),
    .wdata(build_table_data),
    .rdata(table_rdata)
  );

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

  // One unit at a time drives the window, and every body starts on a first word
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!window_clear || head_first)
        else $error("body starts on a word without in_first");
      assert ((parser_consume == 6'd0) + (lengths_consume == 6'd0) + (decode_consume == 6'd0) >= 2)
        else $error("two units consume window bits");
      assert (!(parser_step_valid && decode_step_valid))
        else $error("two units take a step");
    end
  end
`endif

endmodule
