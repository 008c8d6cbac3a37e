module decoder_miter (
  input logic               clk,
  input logic               rst_n,
  input logic               start_fixed,
  input logic               start_dynamic,
  input logic               abort,
  input logic               stall,
  input logic [39:0]        window,
  input logic [6:0]         count,
  input logic               tail,
  input logic [63:0]        low_rdata,
  input logic [63:0]        high_rdata,
  input logic [63:0]        table_rdata,
  input logic [15:1][15:0]  literal_limits,
  input logic [15:1][9:0]   literal_deltas,
  input logic [15:10][15:0] distance_limits,
  input logic [15:10][4:0]  distance_deltas,
  input logic [29:0][4:0]   distance_list,
  input logic [29:0][4:0]   distance_consume
);

  // OUTPUTS OF BOTH COPIES
  logic [5:0]  a_consume, b_consume;
  logic [7:0]  a_first_address, b_first_address;
  logic [7:0]  a_table_address, b_table_address;
  logic        a_eob, b_eob;
  logic        a_error, b_error;
  logic        a_step_valid, b_step_valid;
  logic [2:0]  a_step_kind, b_step_kind;
  logic [31:0] a_step_data, b_step_data;
  logic [2:0]  a_step_count, b_step_count;
  logic [4:0]  a_step_symbol, b_step_symbol;
  logic [3:0]  a_step_offset, b_step_offset;
  logic [3:0]  a_step_extra, b_step_extra;
  logic        a_step_truncated, b_step_truncated;

  dse_symbol_decoder a (
    .clk             (clk),
    .rst_n           (rst_n),
    .start_fixed     (start_fixed),
    .start_dynamic   (start_dynamic),
    .abort           (abort),
    .stall           (stall),
    .window          (window),
    .count           (count),
    .tail            (tail),
    .consume         (a_consume),
    .low_rdata       (low_rdata),
    .high_rdata      (high_rdata),
    .table_rdata     (table_rdata),
    .first_address   (a_first_address),
    .table_address   (a_table_address),
    .literal_limits  (literal_limits),
    .literal_deltas  (literal_deltas),
    .distance_limits (distance_limits),
    .distance_deltas (distance_deltas),
    .distance_list   (distance_list),
    .distance_consume(distance_consume),
    .eob             (a_eob),
    .error           (a_error),
    .step_valid      (a_step_valid),
    .step_kind       (a_step_kind),
    .step_data       (a_step_data),
    .step_count      (a_step_count),
    .step_symbol     (a_step_symbol),
    .step_offset     (a_step_offset),
    .step_extra      (a_step_extra),
    .step_truncated  (a_step_truncated)
  );

  dse_symbol_decoder_mutant b (
    .clk             (clk),
    .rst_n           (rst_n),
    .start_fixed     (start_fixed),
    .start_dynamic   (start_dynamic),
    .abort           (abort),
    .stall           (stall),
    .window          (window),
    .count           (count),
    .tail            (tail),
    .consume         (b_consume),
    .low_rdata       (low_rdata),
    .high_rdata      (high_rdata),
    .table_rdata     (table_rdata),
    .first_address   (b_first_address),
    .table_address   (b_table_address),
    .literal_limits  (literal_limits),
    .literal_deltas  (literal_deltas),
    .distance_limits (distance_limits),
    .distance_deltas (distance_deltas),
    .distance_list   (distance_list),
    .distance_consume(distance_consume),
    .eob             (b_eob),
    .error           (b_error),
    .step_valid      (b_step_valid),
    .step_kind       (b_step_kind),
    .step_data       (b_step_data),
    .step_count      (b_step_count),
    .step_symbol     (b_step_symbol),
    .step_offset     (b_step_offset),
    .step_extra      (b_step_extra),
    .step_truncated  (b_step_truncated)
  );

  // EQUAL OUTPUTS
  always_comb begin
    assert (a_consume == b_consume && a_first_address == b_first_address
            && a_table_address == b_table_address && a_eob == b_eob && a_error == b_error
            && a_step_valid == b_step_valid && a_step_kind == b_step_kind
            && a_step_data == b_step_data && a_step_count == b_step_count
            && a_step_symbol == b_step_symbol && a_step_offset == b_step_offset
            && a_step_extra == b_step_extra && a_step_truncated == b_step_truncated);
  end

endmodule
