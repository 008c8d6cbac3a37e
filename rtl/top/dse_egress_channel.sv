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
  output logic [3:0]  credits,      // counter as it stood one cycle earlier
  output logic        fifo_empty,
  output logic        send_allow
);

  import dse_pkg::*;

  localparam int WORD_BITS  = 36;
  localparam int PTR_BITS   = $clog2(EGRESS_DEPTH);
  localparam int COUNT_BITS = $clog2(EGRESS_DEPTH + 1);

  logic [WORD_BITS-1:0]  in_word;
  logic [WORD_BITS-1:0]  entry [EGRESS_DEPTH];
  logic [EGRESS_DEPTH-1:0] entry_clk;
  logic [WORD_BITS-1:0]  head;
  logic [WORD_BITS-1:0]  east_next;
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [COUNT_BITS-1:0] count;
  logic                  nonempty;
  logic                  allow;
  logic                  allow_next;
  logic                  load;
  logic [COUNT_BITS-1:0] count_plus;
  logic [1:0]            committed;
  logic [3:0]            credit_count;

  // The depth need not be a power of two, so the pointers wrap at its last entry.
  function automatic logic [PTR_BITS-1:0] next_ptr(input logic [PTR_BITS-1:0] ptr);
    return (ptr == PTR_BITS'(EGRESS_DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // FIFO ENTRIES
  assign in_word = {in_tag, in_error, in_last, in_match, in_keep, in_data};

  for (genvar i = 0; i < EGRESS_DEPTH; i++) begin : g_entry
    dse_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (in_valid && (write_ptr == PTR_BITS'(i))),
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
  // eg_credit reaches only the credit counter and the allow flag, and the load decision comes from
  // flops alone. allow is high when the counter holds a credit beyond the beat in the east register
  // (allow == credit_count > eg_valid, checked below). It is formed one cycle ahead from the counter, the
  // beat in the east register, the beat loaded now and eg_credit, so a credit pulse in cycle t can be
  // spent by a beat in the east register from cycle t+2 on. The counter always covers both beats, so
  // a pulse alone leaves a credit for the next load.
  assign committed  = {1'b0, eg_valid} + {1'b0, load};
  assign allow_next = eg_credit || (credit_count > {2'd0, committed});
  assign load       = nonempty && allow;
  assign send_allow = allow;
  assign fifo_empty = !nonempty;

  assign count_plus = count + COUNT_BITS'(in_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      nonempty  <= 1'b0;
    end else begin
      if (in_valid)
        write_ptr <= next_ptr(write_ptr);
      if (load)
        read_ptr <= next_ptr(read_ptr);
      count    <= load ? (count_plus - 1'b1) : count_plus;
      nonempty <= load ? (count_plus > COUNT_BITS'(1)) : (count_plus != '0);
    end
  end

  // EAST CREDIT COUNTER
  // The counter holds the credits of the current cycle: the beat in the east register takes one and
  // eg_credit returns one. The core reset ignores credits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allow <= 1'b1;
    end else begin
      allow <= allow_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= 4'(EG_CREDITS);
    end else if (eg_valid && !eg_credit) begin
      credit_count <= credit_count - 4'd1;
    end else if (!eg_valid && eg_credit && (credit_count != 4'd15)) begin
      credit_count <= credit_count + 4'd1;
    end
  end

  // READ-BACK COPY
  // The register file reads a copy, so the long wire to it hangs on a flop of its own. On the counter's
  // own output it sat between the counter's bits and their next-state logic (-128.4 ps in top-c).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(EG_CREDITS);
    end else begin
      credits <= credit_count;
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
      assert (!(in_valid && count == COUNT_BITS'(EGRESS_DEPTH))) else $error("egress FIFO overflow");
      assert (!eg_valid || credit_count != 4'd0) else $error("beat left without east credit");
      assert (allow == (credit_count > {3'd0, eg_valid})) else $error("allow flag differs from the credit counter");
    end
  end
`endif

endmodule
