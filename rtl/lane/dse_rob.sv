// Reorder buffer of 16-byte output lines, merged in stream order and retired to the history.
module dse_rob
  import dse_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(ROB_DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 merge_valid,
  input  logic [16:0]          merge_prod,
  input  logic [ROB_DEPTH:0]   merge_source_low,
  input  logic [ROB_DEPTH:0]   merge_source_high,
  input  logic [15:0]          merge_split,
  input  logic [3:0]           merge_rotate,
  input  logic [ROB_DEPTH-1:0] merge_slot_low,
  input  logic [ROB_DEPTH-1:0] merge_slot_high,
  input  logic [15:0]          merge_mask_low,
  input  logic [15:0]          merge_mask_high,
  input  logic [127:0]         merge_vector,
  output logic [16:0]          prod,
  output logic [12:0]          head_line,
  output logic [SLOT_BITS-1:0] head_slot,
  output logic                 head_free,
  output logic                 write_request,
  output logic [12:0]          write_line,
  output logic [127:0]         write_data,
  input  logic                 write_grant,
  input  logic [12:0]          send_line,
  input  logic [SLOT_BITS-1:0] send_slot,
  input  logic [2:0]           send_pair,
  output logic [15:0]          send_data
);

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    return (slot == SLOT_BITS'(ROB_DEPTH - 1)) ? '0 : slot + 1'b1;
  endfunction

  logic [127:0] line [ROB_DEPTH];

  // SOURCE BYTES
  logic [127:0] source;
  logic [127:0] rotated;

  always_comb begin
    source = '0;
    for (int offset = 0; offset < 16; offset++) begin
      for (int index = 0; index <= ROB_DEPTH; index++) begin
        if (merge_split[offset] ? merge_source_low[index] : merge_source_high[index]) begin
          if (index == ROB_DEPTH) begin
            source[8*offset +: 8] = source[8*offset +: 8] | merge_vector[8*offset +: 8];
          end else begin
            source[8*offset +: 8] = source[8*offset +: 8] | line[index][8*offset +: 8];
          end
        end
      end
    end
  end

  dse_rotator u_rotator (
    .data   (source),
    .amount (merge_rotate),
    .rotated(rotated)
  );

  // LINE REGISTERS
  // Every byte has its own clock gate. Reset opens them all and loads zero through the shared data.
  logic [127:0] line_data;

  assign line_data = rst_n ? rotated : '0;

  for (genvar index = 0; index < ROB_DEPTH; index++) begin : g_line
    for (genvar offset = 0; offset < 16; offset++) begin : g_byte
      logic       byte_clock;
      logic [7:0] value;

      dse_clock_gate u_gate (
        .clk        (clk),
        .enable     (!rst_n || (merge_slot_low[index] && merge_mask_low[offset]) || (merge_slot_high[index] && merge_mask_high[offset])),
        .test_enable(scan_en),
        .gclk       (byte_clock)
      );

      always_ff @(posedge byte_clock) begin
        value <= line_data[8*offset +: 8];
      end

      assign line[index][8*offset +: 8] = value;
    end
  end

  // POINTERS
  logic [12:0]          history_line;  // lines before it are in the history
  logic [SLOT_BITS-1:0] history_slot;

  assign write_request = (history_line != prod[16:4]);
  assign write_line = history_line;
  assign write_data = line[history_slot];

  // A line leaves once it is sent and written. A copy that finds it gone at the merge read its bank
  // in the address stage, and that read held off any write to the bank in the same cycle, so the
  // read saw the line.
  assign head_free = (history_line != head_line) && (send_line != head_line);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prod <= '0;
      history_line <= '0;
      history_slot <= '0;
      head_line <= '0;
      head_slot <= '0;
    end else begin
      if (merge_valid) begin
        prod <= merge_prod;
      end
      if (write_grant) begin
        history_line <= history_line + 13'd1;
        history_slot <= next_slot(history_slot);
      end
      if (head_free) begin
        head_line <= head_line + 13'd1;
        head_slot <= next_slot(head_slot);
      end
    end
  end

  // LINK READ
  logic [127:0] send_line_data;

  assign send_line_data = line[send_slot];
  assign send_data = send_line_data[16*send_pair +: 16];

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
      assert (prod[16:4] - head_line <= 13'(ROB_DEPTH));
      assert (history_line - head_line <= 13'(ROB_DEPTH));
    end
  end
`endif

endmodule
