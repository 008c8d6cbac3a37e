// Shift-mode bench that drives a pattern into every scan chain and records what comes out.
`timescale 1ps/1ps

module flush_tb;
  import flush_setup::*;

  logic [CLOCKS-1:0] clocks = '0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [OTHERS-1:0] others = '0;
  logic [CYCLES:0]   pattern [CHAINS];
  logic [CYCLES:0]   response [CHAINS];
  logic [CHAINS-1:0] done = '0;

  flush_dut dut (
    .clocks   (clocks),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .others   (others)
  );

  // CLOCKS
  for (genvar clock = 0; clock < CLOCKS; clock++) begin : g_clock
    always #(HALF_PERIOD[clock]) clocks[clock] = ~clocks[clock];
  end

  // FREE INPUTS
  // Inputs that shift mode leaves free, resets among them, take a new random value every cycle.
  always @(negedge clocks[0]) begin
    for (int bit_index = 0; bit_index < OTHERS; bit_index++) begin
      others[bit_index] = 1'($urandom);
    end
  end

  // SHIFT
  // Bit k of the pattern is driven before rising edge k + 1, and response bit m is read after m rising edges.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    int shift = 0;
    always @(negedge clocks[CHAIN_CLOCK[chain]]) begin
      if (shift < CYCLES) begin
        shift = shift + 1;
        response[chain][shift] = scan_out[chain];
        scan_in[chain] = pattern[chain][shift];
      end else begin
        done[chain] = 1'b1;
      end
    end
  end

  // PATTERN AND RESPONSE FILES
  initial begin
    string pattern_file;
    string response_file;
    int file;
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("response=%s", response_file)) begin
      $fatal(1, "flush_tb: +pattern= and +response= are needed");
    end
    $readmemb(pattern_file, pattern);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
      response[chain][0] = 1'b0;
    end
    wait (&done);
    file = $fopen(response_file, "w");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fdisplay(file, "%b", response[chain]);
    end
    $fclose(file);
    $finish;
  end

endmodule
