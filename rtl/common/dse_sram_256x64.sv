// Single-port 256x64 SRAM wrapper around the platform's fakeram_256x64 macro.
module dse_sram_256x64 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  fakeram_256x64 u_mem (
    .clk    (clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
