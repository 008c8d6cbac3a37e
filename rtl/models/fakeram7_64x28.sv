// Simulation model of the fakeram7_64x28 macro: whole-word write, read of the old word, unknown output after an idle cycle.
module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic       we_in,
  input  logic [27:0] wd_in,
  input  logic       clk,
  input  logic       ce_in
);

  logic [27:0] mem [0:63];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
