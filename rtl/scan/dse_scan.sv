// Scan partition: four stride-2 automata that flag rule matches on the lane channels.
module dse_scan (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  in_valid,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_keep,
  input  logic [3:0]  in_last,
  input  logic [3:0]  in_error,
  input  logic [31:0] in_tag,
  output logic [3:0]  out_valid,
  output logic [63:0] out_data,
  output logic [7:0]  out_keep,
  output logic [31:0] out_match,
  output logic [3:0]  out_last,
  output logic [3:0]  out_error,
  output logic [31:0] out_tag,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        sts_ack,
  output logic        sts_err,
  output logic [31:0] sts_rdata,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // RESET COPIES
  // The port reset clears only the input flops, so that a beat or request in the first cycle after
  // reset is taken. Everything behind them is reset from registered copies, one cycle later.
  logic [4:0] local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= {5{rst_n}};
  end

  // REGISTERS
  logic [3:0]      busy;
  logic [3:0]      match_beat;
  logic [3:0][4:0] table_write;
  logic [7:0]      table_address;
  logic [127:0]    table_data;

  dse_scan_regs u_regs (
    .clk          (clk),
    .rst_n        (local_rst_n[4]),
    .edge_rst_n   (rst_n),
    .scan_en      (scan_en),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .sts_ack      (sts_ack),
    .sts_err      (sts_err),
    .sts_rdata    (sts_rdata),
    .busy         (busy),
    .match_beat   (match_beat),
    .table_write  (table_write),
    .table_address(table_address),
    .table_data   (table_data)
  );

  // AUTOMATA
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    dse_automaton u_automaton (
      .clk          (clk),
      .rst_n        (local_rst_n[channel]),
      .edge_rst_n   (rst_n),
      .in_valid     (in_valid[channel]),
      .in_data      (in_data[16*channel +: 16]),
      .in_keep      (in_keep[2*channel +: 2]),
      .in_last      (in_last[channel]),
      .in_error     (in_error[channel]),
      .in_tag       (in_tag[8*channel +: 8]),
      .out_valid    (out_valid[channel]),
      .out_data     (out_data[16*channel +: 16]),
      .out_keep     (out_keep[2*channel +: 2]),
      .out_match    (out_match[8*channel +: 8]),
      .out_last     (out_last[channel]),
      .out_error    (out_error[channel]),
      .out_tag      (out_tag[8*channel +: 8]),
      .table_write  (table_write[channel]),
      .table_address(table_address),
      .table_data   (table_data),
      .busy         (busy[channel]),
      .match_beat   (match_beat[channel])
    );
  end

  // SCAN
  assign scan_out = 2'b00;

endmodule
