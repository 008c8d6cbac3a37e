// Single-port 64x28 SRAM wrapper around the platform's fakeram7_64x28 macro.
module dse_sram_64x28 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
);

  fakeram7_64x28 u_mem (
    .clk    (clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
