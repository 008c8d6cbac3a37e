// Behavioural model of the ASAP7 integrated clock gate for simulation.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latch;
  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end
  assign GCLK = CLK & enable_latch;
endmodule
