// Sixteen-word input FIFO of a lane with its edge capture register and in_ready.
module dse_input_fifo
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

  output logic        head_valid,
  output logic [31:0] head_data,
  output logic [2:0]  head_bytes,
  output logic        head_first,
  output logic        head_last,
  output logic [1:0]  head_format,
  output logic [7:0]  head_tag,
  input  logic        pop
);

  localparam int DEPTH = 16;
  localparam int WIDTH = 47;

  // EDGE CAPTURE
  logic             capture_valid;
  logic [WIDTH-1:0] capture_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_word  <= '0;
    end else begin
      capture_valid <= in_valid;
      capture_word  <= {in_tag, in_format, in_last, in_first, keep_bytes(in_keep), in_data};
    end
  end

  // POINTERS
  // The pointers are one-hot, so each entry's clock gate and its share of the head select take a
  // single flop each.
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [4:0]       count;
  logic [4:0]       count_next;
  logic             push;
  logic             bypass;
  logic             store;
  logic             load;
  logic             head_next;

  // A word that arrives at an empty FIFO with the head free goes straight to the head, so a starved
  // lane sees it one cycle earlier.
  assign push      = capture_valid;
  assign load      = count != 5'd0 && (!head_valid || pop);
  assign bypass    = push && count == 5'd0 && (!head_valid || pop);
  assign store     = push && !bypass;
  assign head_next = load || bypass || (head_valid && !pop);

  always_comb begin
    count_next = count;
    if (store && !load) begin
      count_next = count + 5'd1;
    end else if (!store && load) begin
      count_next = count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select  <= DEPTH'(1);
      read_select   <= DEPTH'(1);
      count         <= '0;
      in_ready      <= 1'b0;
    end else begin
      if (store) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (load) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count    <= count_next;
      in_ready <= count_next + {4'd0, head_next} <= 5'd8;
    end
  end

  // ENTRIES
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0] entry_clock;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    dse_clock_gate u_gate (
      .clk        (clk),
      .enable     (store && write_select[index]),
      .test_enable(scan_en),
      .gclk       (entry_clock[index])
    );

    always_ff @(posedge entry_clock[index]) begin
      entry[index] <= capture_word;
    end
  end

  // HEAD REGISTER
  // The head is registered so that the window merge starts from flops.
  logic [WIDTH-1:0] head_word;
  logic [WIDTH-1:0] read_word;

  always_comb begin
    read_word = '0;
    for (int index = 0; index < DEPTH; index++) begin
      read_word = read_word | ({WIDTH{read_select[index]}} & entry[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_word  <= '0;
    end else begin
      head_valid <= head_next;
      if (bypass) begin
        head_word <= capture_word;
      end else if (load) begin
        head_word <= read_word;
      end
    end
  end

  assign head_data   = head_word[31:0];
  assign head_bytes  = head_word[34:32];
  assign head_first  = head_word[35];
  assign head_last   = head_word[36];
  assign head_format = head_word[38:37];
  assign head_tag    = head_word[46:39];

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

  // The top keeps eight words of margin, so a full FIFO is a protocol fault.
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(store && !load && count == 5'd16))
        else $error("input FIFO overflow");
    end
  end
`endif

endmodule
