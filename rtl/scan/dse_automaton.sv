// Stride-2 automaton of one channel with its class maps, transition table and six-stage beat pipeline.
module dse_automaton (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         edge_rst_n,     // port reset, for the input register
  input  logic         in_valid,
  input  logic [15:0]  in_data,
  input  logic [1:0]   in_keep,
  input  logic         in_last,
  input  logic         in_error,
  input  logic [7:0]   in_tag,
  output logic         out_valid,
  output logic [15:0]  out_data,
  output logic [1:0]   out_keep,
  output logic [7:0]   out_match,
  output logic         out_last,
  output logic         out_error,
  output logic [7:0]   out_tag,
  input  logic [4:0]   table_write,    // one-hot target of an accepted commit
  input  logic [7:0]   table_address,
  input  logic [127:0] table_data,
  output logic         busy,
  output logic         match_beat
);

  typedef struct packed {
    logic        valid;
    logic [15:0] data;
    logic [1:0]  keep;
    logic        last;
    logic        error;
    logic [7:0]  tag;
  } beat_t;

  function automatic logic [3:0] map_field(logic [27:0] word, logic [1:0] index);
    case (index)
      2'd0:    return word[3:0];
      2'd1:    return word[10:7];
      2'd2:    return word[17:14];
      default: return word[24:21];
    endcase
  endfunction

  beat_t s1;
  beat_t s2;
  beat_t s3;
  beat_t s4;
  beat_t s5;

  // S1 INPUT REGISTER
  always_ff @(posedge clk) begin
    s1.valid <= in_valid;
    s1.data  <= in_data;
    s1.keep  <= in_keep;
    s1.last  <= in_last;
    s1.error <= in_error;
    s1.tag   <= in_tag;
    if (!edge_rst_n) begin
      s1.valid <= 1'b0;
    end
  end

  // BYTE-CLASS MAPS
  logic [5:0]  byte0_address;
  logic [5:0]  byte1_address;
  logic [27:0] byte0_word;
  logic [27:0] byte1_word;

  assign byte0_address = table_write[0] ? table_address[5:0] : s1.data[7:2];
  assign byte1_address = table_write[1] ? table_address[5:0] : s1.data[15:10];

  dse_sram_64x28 u_byte0_map (
    .clk  (clk),
    .ce   (1'b1),
    .we   (table_write[0]),
    .addr (byte0_address),
    .wdata(table_data[27:0]),
    .rdata(byte0_word)
  );

  dse_sram_64x28 u_byte1_map (
    .clk  (clk),
    .ce   (1'b1),
    .we   (table_write[1]),
    .addr (byte1_address),
    .wdata(table_data[27:0]),
    .rdata(byte1_word)
  );

  // S2 CLASS READ
  logic [3:0] class0;
  logic [3:0] class1;
  logic [5:0] pair_address;
  logic [27:0] pair_word;

  always_ff @(posedge clk) begin
    s2 <= s1;
    if (!rst_n) begin
      s2.valid <= 1'b0;
    end
  end

  assign class0 = map_field(byte0_word, s2.data[1:0]);
  assign class1 = s2.keep[1] ? map_field(byte1_word, s2.data[9:8]) : 4'd15;
  assign pair_address = table_write[2] ? table_address[5:0] : {class0, class1[3:2]};

  dse_sram_64x28 u_pair_map (
    .clk  (clk),
    .ce   (1'b1),
    .we   (table_write[2]),
    .addr (pair_address),
    .wdata(table_data[27:0]),
    .rdata(pair_word)
  );

  // S3 PAIR-CLASS READ
  logic [1:0]  s3_class_low;
  logic [3:0]  pair_class;
  logic [15:0] pair_select;
  logic        data_beat;
  logic        state_hold;

  always_ff @(posedge clk) begin
    s3 <= s2;
    s3_class_low <= class1[1:0];
    if (!rst_n) begin
      s3.valid <= 1'b0;
    end
  end

  assign pair_class = map_field(pair_word, s3_class_low);
  assign pair_select = 16'd1 << pair_class;
  assign data_beat = s3.valid & s3.keep[0];
  assign state_hold = !(s3.valid && (s3.keep[0] || s3.last));

  // S4 PAIR-CLASS REGISTER
  // The pair class is kept one-hot twice over, once for the flags and once for the next state, so
  // the row select in the state loop is a plain AND-OR and the last-beat clear costs no gate there.
  logic [15:0] s4_flag_select;
  logic [15:0] s4_next_select;
  logic        s4_hold;

  always_ff @(posedge clk) begin
    s4 <= s3;
    s4_flag_select <= data_beat ? pair_select : 16'd0;
    s4_next_select <= (data_beat && !s3.last) ? pair_select : 16'd0;
    s4_hold <= state_hold;
    if (!rst_n) begin
      s4.valid <= 1'b0;
    end
  end

  // STATE LOOP
  // A commit drives its address through the hold term because the pipeline is empty while it writes,
  // so the selected entry is zero then and the write needs no mux after the macro output.
  logic [7:0]   state;
  logic [7:0]   hold_address;
  logic [7:0]   loop_address;
  logic [7:0]   transition_address;
  logic [7:0]   next_entry;
  logic [7:0]   flag_entry;
  logic [7:0]   next_state;
  logic [127:0] transition_word0;
  logic [127:0] transition_word1;
  logic [255:0] row;

  assign row = {transition_word1, transition_word0};

  always_comb begin
    next_entry = 8'd0;
    flag_entry = 8'd0;
    for (int entry = 0; entry < 16; entry++) begin
      next_entry = next_entry | (row[16*entry +: 8] & {8{s4_next_select[entry]}});
      flag_entry = flag_entry | (row[16*entry+8 +: 8] & {8{s4_flag_select[entry]}});
    end
  end

  assign hold_address = s4_hold ? state : 8'd0;
  assign next_state = next_entry | hold_address;
  assign loop_address = (table_write[3] || table_write[4]) ? table_address : hold_address;
  assign transition_address = next_entry | loop_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= 8'd0;
    end else begin
      state <= next_state;
    end
  end

  dse_sram_256x128 u_transition0 (
    .clk  (clk),
    .ce   (1'b1),
    .we   (table_write[3]),
    .addr (transition_address),
    .wdata(table_data),
    .rdata(transition_word0)
  );

  dse_sram_256x128 u_transition1 (
    .clk  (clk),
    .ce   (1'b1),
    .we   (table_write[4]),
    .addr (transition_address),
    .wdata(table_data),
    .rdata(transition_word1)
  );

  // S5 FLAG REGISTER
  logic [7:0] s5_match;

  always_ff @(posedge clk) begin
    s5 <= s4;
    s5_match <= {flag_entry[7:4] & {4{s4.keep[1]}}, flag_entry[3:0]};
    if (!rst_n) begin
      s5.valid <= 1'b0;
    end
  end

  assign match_beat = |s5_match;

  // S6 OUTPUT REGISTER
  always_ff @(posedge clk) begin
    out_valid <= s5.valid;
    out_data  <= s5.data;
    out_keep  <= s5.keep;
    out_match <= s5_match;
    out_last  <= s5.last;
    out_error <= s5.error;
    out_tag   <= s5.tag;
    if (!rst_n) begin
      out_valid <= 1'b0;
    end
  end

  // BUSY
  logic open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (s1.valid) begin
      open <= !s1.last;
    end
  end

  assign busy = open | s1.valid | s2.valid | s3.valid | s4.valid | s5.valid | out_valid;

`ifndef SYNTHESIS
  // ASSERTIONS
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

  write_when_idle: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(table_write != 5'd0 && busy));
  write_one_target: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) $onehot0(table_write));
  keep_prefix: assert property (@(posedge clk) disable iff (!edge_rst_n || !checks_armed) !(in_valid && in_keep == 2'b10));
  idle_fields_zero: assert property (@(posedge clk) disable iff (!edge_rst_n || !checks_armed)
    in_valid || {in_data, in_keep, in_last, in_error, in_tag} == 28'd0);
`endif

endmodule
