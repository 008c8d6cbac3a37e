// History of the last 32 KB of output in eight line-interleaved SRAM banks.
module dse_history (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         read_low,      // read source line S
  input  logic         read_high,     // read source line S + 1
  input  logic [10:0]  read_line,
  input  logic [3:0]   read_offset,   // source offsets from here up come from line S
  input  logic         write_request,
  input  logic [10:0]  write_line,
  input  logic [127:0] write_data,
  output logic         write_grant,
  output logic [127:0] read_data      // one cycle after the read
);

  // BANK REQUESTS
  logic [2:0] low_bank;
  logic [2:0] high_bank;
  logic [7:0] low_address;
  logic [7:0] high_address;
  logic [2:0] write_bank;
  logic [7:0] bank_read;

  assign low_bank = read_line[2:0];
  assign high_bank = low_bank + 3'd1;
  assign low_address = read_line[10:3];
  assign high_address = read_line[10:3] + {7'd0, low_bank == 3'd7};
  assign write_bank = write_line[2:0];

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_read[bank] = (read_low && low_bank == 3'(bank)) || (read_high && high_bank == 3'(bank));
    end
  end

  // Reads win, so a line write waits in the reorder buffer while its bank is read.
  assign write_grant = write_request && !bank_read[write_bank];

  // BANKS
  logic [127:0] bank_data [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic       write_here;
    logic [7:0] address;

    assign write_here = write_grant && write_bank == 3'(bank);
    assign address = !bank_read[bank] ? write_line[10:3] : (low_bank == 3'(bank)) ? low_address : high_address;

    dse_sram_256x128 u_sram (
      .clk  (clk),
      .ce   (bank_read[bank] || write_here),
      .we   (write_here),
      .addr (address),
      .wdata(write_data),
      .rdata(bank_data[bank])
    );
  end

  // BYTE SELECT
  // Bytes of a line that was not read select nothing, so an idle bank's unknown output stays out.
  logic [7:0]  low_select;
  logic [7:0]  high_select;
  logic [15:0] from_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_select <= '0;
      high_select <= '0;
      from_low <= '0;
    end else begin
      low_select <= read_low ? 8'(1) << low_bank : 8'd0;
      high_select <= read_high ? 8'(1) << high_bank : 8'd0;
      for (int offset = 0; offset < 16; offset++) begin
        from_low[offset] <= (4'(offset) >= read_offset);
      end
    end
  end

  always_comb begin
    read_data = '0;
    for (int offset = 0; offset < 16; offset++) begin
      for (int bank = 0; bank < 8; bank++) begin
        if (from_low[offset] ? low_select[bank] : high_select[bank]) begin
          read_data[8*offset +: 8] = read_data[8*offset +: 8] | bank_data[bank][8*offset +: 8];
        end
      end
    end
  end

endmodule
