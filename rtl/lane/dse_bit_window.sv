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

  output logic [63:0] window,
  output logic [6:0]  count,
  output logic [63:0] merged,
  output logic [6:0]  merged_count,
  output logic        tail,           // the word with in_last has left the FIFO
  output logic [2:0]  bit_phase,      // bits consumed modulo 8
  output logic [31:0] in_bytes
);

  // REFILL
  logic        refill;
  logic        drop;
  logic [31:0] word_masked;

  assign refill = active && !discard && !tail && head_valid && count <= 7'd32;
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

  always_comb begin
    merged       = window;
    merged_count = count;
    if (refill) begin
      merged       = window | ({32'd0, word_masked} << count[5:0]);
      merged_count = count + {1'b0, head_bytes, 3'd0};
    end
  end

  // SHIFT
  logic        overrun;
  logic [63:0] window_next;

  assign overrun     = {1'b0, consume} > merged_count;
  assign window_next = discard ? 64'd0 : merged >> consume;

  // The byte count is added one cycle after the pop, to keep the 32-bit adder off the refill decision.
  logic       popped;
  logic [2:0] popped_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      popped       <= 1'b0;
      popped_bytes <= '0;
    end else begin
      popped       <= pop;
      popped_bytes <= head_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      window    <= '0;
      count     <= '0;
      tail      <= 1'b0;
      bit_phase <= '0;
      in_bytes  <= '0;
    end else begin
      window <= window_next;
      if (discard || overrun) begin
        count <= '0;
      end else begin
        count <= merged_count - {1'b0, consume};
      end
      if (pop && head_last) begin
        tail <= 1'b1;
      end
      bit_phase <= bit_phase + consume[2:0];
      if (popped) begin
        in_bytes <= in_bytes + {29'd0, popped_bytes};
      end
    end
  end

endmodule
