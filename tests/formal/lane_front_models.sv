module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enable_latch;

  always_latch if (!CLK) enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule

// Read data is left undriven and becomes a free input, so no table content is assumed.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  logic [63:0] free_data;

  assign rd_out = free_data;
endmodule
