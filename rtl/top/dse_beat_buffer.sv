// Per-lane beat buffer that sends a dispatched 128-bit beat as 32-bit link words.
module dse_beat_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic [155:0] beat,        // {format, tag, last, first, keep, data}
  output logic         free,
  input  logic         lane_ready,
  output logic         link_valid,
  output logic [31:0]  link_data,
  output logic [3:0]   link_keep,
  output logic         link_first,
  output logic         link_last,
  output logic [1:0]   link_format,
  output logic [7:0]   link_tag
);

  logic         ready_q;         // registered copy of the lane's in_ready
  logic         valid;
  logic [1:0]   word;
  logic         held_clk;
  logic [127:0] held_data;
  logic [15:0]  held_keep;
  logic         held_first;
  logic         held_last;
  logic [7:0]   held_tag;
  logic [1:0]   held_format;
  logic [1:0]   held_last_word;
  logic [1:0]   last_word;
  logic         send;
  logic         final_word;

  // WORD COUNT
  always_comb begin
    if (beat[140])
      last_word = 2'd3;
    else if (beat[136])
      last_word = 2'd2;
    else if (beat[132])
      last_word = 2'd1;
    else
      last_word = 2'd0;
  end

  // HELD BEAT
  dse_clock_gate u_held_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gclk       (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data      <= beat[127:0];
    held_keep      <= beat[143:128];
    held_first     <= beat[144];
    held_last      <= beat[145];
    held_tag       <= beat[153:146];
    held_format    <= beat[155:154];
    held_last_word <= last_word;
  end

  // WORD SEQUENCE
  assign send       = valid && ready_q;
  assign final_word = (word == held_last_word);
  assign free       = !valid || (send && final_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      valid   <= 1'b0;
      word    <= 2'd0;
    end else begin
      ready_q <= lane_ready;
      if (load) begin
        valid <= 1'b1;
        word  <= 2'd0;
      end else if (send && final_word) begin
        valid <= 1'b0;
      end else if (send) begin
        word <= word + 2'd1;
      end
    end
  end

  // LINK REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid  <= 1'b0;
      link_data   <= '0;
      link_keep   <= '0;
      link_first  <= 1'b0;
      link_last   <= 1'b0;
      link_format <= '0;
      link_tag    <= '0;
    end else begin
      link_valid  <= send;
      link_data   <= send ? held_data[32*word +: 32] : '0;
      link_keep   <= send ? held_keep[4*word +: 4] : '0;
      link_first  <= send && held_first && (word == 2'd0);
      link_last   <= send && held_last && final_word;
      link_format <= send ? held_format : '0;
      link_tag    <= send ? held_tag : '0;
    end
  end

`ifndef SYNTHESIS
  // Checks start with the first reset, not from the power-up state.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed)
      assert (!load || free) else $error("beat buffer loaded while busy");
  end
`endif

endmodule
