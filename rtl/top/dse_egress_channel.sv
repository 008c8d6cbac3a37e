// Egress FIFO, east credit counter and east output register of one channel.
module dse_egress_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // BEAT FROM THE SCAN PARTITION
  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  logic [1:0]  in_keep,
  input  logic [7:0]  in_match,
  input  logic        in_last,
  input  logic        in_error,
  input  logic [7:0]  in_tag,

  // EAST CHANNEL
  input  logic        eg_credit,
  output logic        eg_valid,
  output logic [15:0] eg_data,
  output logic [1:0]  eg_keep,
  output logic [7:0]  eg_match,
  output logic        eg_last,
  output logic        eg_error,
  output logic [7:0]  eg_tag,

  // STATUS
  output logic        lane_credit,  // internal credit back to the lane
  output logic [3:0]  credits,
  output logic        fifo_empty,
  output logic        send_allow
);

  import dse_pkg::*;

  localparam int WORD_BITS = 36;

  logic [WORD_BITS-1:0] in_word;
  logic [WORD_BITS-1:0] entry [EGRESS_DEPTH];
  logic [EGRESS_DEPTH-1:0] entry_clk;
  logic [WORD_BITS-1:0] head;
  logic [WORD_BITS-1:0] east_next;
  logic [3:0]           write_ptr;
  logic [3:0]           read_ptr;
  logic [4:0]           count;
  logic                 nonempty;
  logic                 spare;
  logic                 load;
  logic [4:0]           count_plus;

  // FIFO ENTRIES
  assign in_word = {in_tag, in_error, in_last, in_match, in_keep, in_data};

  for (genvar i = 0; i < EGRESS_DEPTH; i++) begin : g_entry
    dse_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (in_valid && (write_ptr == 4'(i))),
      .test_enable(scan_en),
      .gclk       (entry_clk[i])
    );

    logic [WORD_BITS-1:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= in_word;
    end

    assign entry[i] = word;
  end

  assign head = entry[read_ptr];

  // CREDIT CHECK
  // A credit pulse may be spent by the beat that leaves in the next cycle, so
  // eg_credit goes straight into the load decision.
  assign spare      = credits > {3'd0, eg_valid};
  assign send_allow = spare || eg_credit;
  assign load       = nonempty && send_allow;
  assign fifo_empty = !nonempty;

  // The late credit input only selects between sums formed without it.
  assign count_plus = count + {4'd0, in_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 4'd0;
      read_ptr  <= 4'd0;
      count     <= 5'd0;
      nonempty  <= 1'b0;
    end else begin
      if (in_valid)
        write_ptr <= write_ptr + 4'd1;
      if (load)
        read_ptr <= read_ptr + 4'd1;
      count    <= load ? (count_plus - 5'd1) : count_plus;
      nonempty <= load ? (count_plus > 5'd1) : (count_plus != 5'd0);
    end
  end

  // EAST CREDIT COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(EG_CREDITS);
    end else if (eg_valid && !eg_credit) begin
      credits <= credits - 4'd1;
    end else if (!eg_valid && eg_credit && (credits != 4'd15)) begin
      credits <= credits + 4'd1;
    end
  end

  // EAST REGISTER
  assign east_next = load ? head : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_valid    <= 1'b0;
      eg_data     <= '0;
      eg_keep     <= '0;
      eg_match    <= '0;
      eg_last     <= 1'b0;
      eg_error    <= 1'b0;
      eg_tag      <= '0;
      lane_credit <= 1'b0;
    end else begin
      eg_valid    <= load;
      eg_data     <= east_next[15:0];
      eg_keep     <= east_next[17:16];
      eg_match    <= east_next[25:18];
      eg_last     <= east_next[26];
      eg_error    <= east_next[27];
      eg_tag      <= east_next[35:28];
      lane_credit <= eg_valid;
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
    if (rst_n && checks_armed) begin
      assert (!(in_valid && count == 5'(EGRESS_DEPTH))) else $error("egress FIFO overflow");
      assert (!eg_valid || credits != 4'd0) else $error("beat left without east credit");
    end
  end
`endif

endmodule
