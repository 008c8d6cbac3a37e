// Bit window of the lane decoder, refilled from the input FIFO and shifted by the bits consumed.
module dse_bit_window (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        head_valid,
  input  logic [31:0] head_data,
  input  logic [2:0]  head_bytes,
  input  logic        head_last,
  output logic        pop,

  input  logic        clear,          // a body starts
  input  logic        active,         // words of the current body may be merged
  input  logic        discard,        // drop words up to in_last
  input  logic [5:0]  consume,

  output logic [95:0] window,
  output logic [6:0]  count,
  output logic        tail,           // the word with in_last is in the window
  output logic [2:0]  bit_phase       // bits consumed modulo 8
);

  // REFILL
  // A word is merged while 64 bits or fewer are held, so the window register keeps at least 32 bits
  // ahead of a step. Every unit works on the register alone and none waits for the merge. The first
  // word of a body is loaded in the cycle that clears the window.
  logic        refill;
  logic        drop;
  logic [31:0] word_masked;

  assign refill = head_valid && !discard && (clear || (active && !tail && count <= 7'd64));
  assign drop   = discard && !tail && head_valid;
  assign pop    = refill || drop;

  always_comb begin
    word_masked = head_data;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      if (3'(byte_index) >= head_bytes) begin
        word_masked[8*byte_index +: 8] = 8'd0;
      end
    end
  end

  logic [95:0] merged;
  logic [6:0]  merged_count;

  always_comb begin
    merged       = clear ? 96'd0 : window;
    merged_count = clear ? 7'd0 : count;
    if (refill && clear) begin
      merged       = {64'd0, word_masked};
      merged_count = {1'b0, head_bytes, 3'd0};
    end else if (refill) begin
      merged       = window | ({64'd0, word_masked} << count);
      merged_count = count + {1'b0, head_bytes, 3'd0};
    end
  end

  // SHIFT
  logic        overrun;
  logic [95:0] window_next;

  assign overrun     = {1'b0, consume} > merged_count;
  assign window_next = discard ? 96'd0 : merged >> consume;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window    <= '0;
      count     <= '0;
      tail      <= 1'b0;
      bit_phase <= '0;
    end else begin
      window <= window_next;
      if (discard || overrun) begin
        count <= '0;
      end else begin
        count <= merged_count - {1'b0, consume};
      end
      tail      <= (tail && !clear) || (pop && head_last);
      bit_phase <= clear ? 3'd0 : bit_phase + consume[2:0];
    end
  end

endmodule
