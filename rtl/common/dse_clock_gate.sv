// Integrated clock gate with a test enable for scan shift.
module dse_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(gclk)
  );

endmodule
