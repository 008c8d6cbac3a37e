// Token FIFO between the lane decoder and the output half, with a registered ready.
module dse_lane_back_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tok_valid,
  input  logic [2:0]  tok_kind,
  input  logic [31:0] tok_data,
  input  logic [31:0] tok_aux,
  input  logic [2:0]  tok_count,
  input  logic [8:0]  tok_len,
  input  logic [15:0] tok_dist,
  output logic        tok_ready,
  output logic        head_valid,
  output logic [2:0]  head_kind,
  output logic [63:0] head_payload,
  input  logic        head_pop
);

  localparam int DEPTH = 4;
  localparam logic [2:0] KIND_LIT = 3'd1;
  localparam logic [2:0] KIND_COPY = 3'd2;
  localparam logic [2:0] KIND_END = 3'd3;
  localparam logic [2:0] KIND_MEMBER = 3'd5;

  logic       push;
  logic [2:0] count;
  logic [2:0] count_next;
  logic [2:0] fill;        // entry that a push writes

  assign push = tok_valid && tok_ready;
  assign head_valid = (count != 3'd0);
  assign count_next = count + {2'b0, push} - {2'b0, head_pop};
  assign fill = count - {2'b0, head_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      tok_ready <= 1'b0;
    end else begin
      count <= count_next;
      tok_ready <= (count_next < 3'(DEPTH));
    end
  end

  // PACKING
  // A COPY keeps its first chunk length, length and distance in the low word, a LIT its count in
  // the high word. The END of a gzip member with another to follow gets a kind of its own. The chunk length is min(len, dist, 16), worked out here to keep it off the
  // sequencer's path.
  logic        short_length;
  logic        short_distance;
  logic [4:0]  first_chunk;
  logic [66:0] packed_token;

  assign short_length = (tok_len[8:4] == 5'd0);
  assign short_distance = (tok_dist[15:4] == 12'd0);

  always_comb begin
    if (short_length && (!short_distance || tok_len[3:0] < tok_dist[3:0])) begin
      first_chunk = {1'b0, tok_len[3:0]};
    end else if (short_distance) begin
      first_chunk = {1'b0, tok_dist[3:0]};
    end else begin
      first_chunk = 5'd16;
    end
  end

  always_comb begin
    packed_token[66:64] = tok_kind;
    packed_token[31:0] = tok_data;
    packed_token[63:32] = tok_aux;
    if (tok_kind == KIND_COPY) begin
      packed_token[31:0] = {2'd0, first_chunk, tok_len, tok_dist};
    end
    if (tok_kind == KIND_LIT) begin
      packed_token[63:32] = {29'd0, tok_count};
    end
    if (tok_kind == KIND_END && tok_count[0]) begin
      packed_token[66:64] = KIND_MEMBER;
    end
    if (!rst_n) begin
      packed_token = '0;
    end
  end

  // ENTRIES
  // Entry 0 is the head. A pop moves every entry down by one, so the head needs no read select.
  logic [66:0] entry [DEPTH + 1];

  assign entry[DEPTH] = packed_token;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clock;
    logic        take_token;
    logic [66:0] value;

    assign take_token = push && fill == 3'(index);

    dse_clock_gate u_gate (
      .clk        (clk),
      .enable     (!rst_n || take_token || (head_pop && count > 3'(index))),
      .test_enable(scan_en),
      .gclk       (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= (take_token || !rst_n) ? packed_token : entry[index + 1];
    end

    assign entry[index] = value;
  end

  assign head_kind = entry[0][66:64];
  assign head_payload = entry[0][63:0];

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
      assert (!head_pop || head_valid);
      assert (!push || count < 3'(DEPTH));
    end
  end
`endif

endmodule
