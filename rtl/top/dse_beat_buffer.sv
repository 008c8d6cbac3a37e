// Per-lane queue of three dispatched 128-bit beats, sent to the lane as 32-bit link words.
module dse_beat_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic [155:0] beat,        // {format, tag, last, first, keep, data}
  output logic         space,       // a load is taken in this cycle
  output logic         room_one,    // at least one entry free after this edge
  output logic         room_two,    // at least two entries free after this edge
  input  logic         lane_ready,
  output logic         link_valid,
  output logic [31:0]  link_data,
  output logic [3:0]   link_keep,
  output logic         link_first,
  output logic         link_last,
  output logic [1:0]   link_format,
  output logic [7:0]   link_tag
);

  // Three entries let one lane take a link word in every cycle: a beat lasts
  // four words, and a freed entry is refilled two cycles after in_room rises,
  // while in_room already reserves one entry for the beat in the ingress head.
  localparam int DEPTH      = 3;
  localparam int ENTRY_BITS = 158;

  logic                  ready_q;         // registered copy of the lane's in_ready
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic [1:0]            write_ptr;
  logic [1:0]            read_ptr;
  logic [1:0]            word;
  logic [1:0]            last_word;
  logic [DEPTH-1:0]      entry_clk;
  logic [ENTRY_BITS-1:0] entry [DEPTH];
  logic [ENTRY_BITS-1:0] current;
  logic [127:0]          current_data;
  logic [15:0]           current_keep;
  logic                  current_first;
  logic                  current_last;
  logic [7:0]            current_tag;
  logic [1:0]            current_format;
  logic [1:0]            current_last_word;
  logic                  send;
  logic                  final_word;
  logic                  release_entry;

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

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    dse_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (load && (write_ptr == 2'(i))),
      .test_enable(scan_en),
      .gclk       (entry_clk[i])
    );

    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= {last_word, beat};
    end

    assign entry[i] = stored;
  end

  assign current           = entry[read_ptr];
  assign current_data      = current[127:0];
  assign current_keep      = current[143:128];
  assign current_first     = current[144];
  assign current_last      = current[145];
  assign current_tag       = current[153:146];
  assign current_format    = current[155:154];
  assign current_last_word = current[157:156];

  // OCCUPANCY
  assign send          = (count != 2'd0) && ready_q;
  assign final_word    = (word == current_last_word);
  assign release_entry = send && final_word;
  assign space         = (count != 2'(DEPTH)) || release_entry;
  assign count_next    = count + 2'(load) - 2'(release_entry);
  assign room_one      = (count_next != 2'(DEPTH));
  assign room_two      = (count_next < 2'(DEPTH - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q   <= 1'b0;
      count     <= 2'd0;
      write_ptr <= 2'd0;
      read_ptr  <= 2'd0;
      word      <= 2'd0;
    end else begin
      ready_q <= lane_ready;
      count   <= count_next;
      if (load)
        write_ptr <= (write_ptr == 2'(DEPTH - 1)) ? 2'd0 : write_ptr + 2'd1;
      if (release_entry) begin
        read_ptr <= (read_ptr == 2'(DEPTH - 1)) ? 2'd0 : read_ptr + 2'd1;
        word     <= 2'd0;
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
      link_data   <= send ? current_data[32*word +: 32] : '0;
      link_keep   <= send ? current_keep[4*word +: 4] : '0;
      link_first  <= send && current_first && (word == 2'd0);
      link_last   <= send && current_last && final_word;
      link_format <= send ? current_format : '0;
      link_tag    <= send ? current_tag : '0;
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
      assert (!load || space) else $error("beat buffer loaded while full");
  end
`endif

endmodule
