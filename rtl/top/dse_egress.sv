// Egress of the four east channels with their status toward the core registers.
module dse_egress (
  input  logic        clk,
  input  logic [3:0]  rst_n,
  input  logic        scan_en,

  // BEATS FROM THE SCAN PARTITION
  input  logic [3:0]  in_valid,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_keep,
  input  logic [31:0] in_match,
  input  logic [3:0]  in_last,
  input  logic [3:0]  in_error,
  input  logic [31:0] in_tag,

  // EAST PORTS
  input  logic [3:0]  eg_credit,
  output logic [3:0]  eg_valid,
  output logic [63:0] eg_data,
  output logic [7:0]  eg_keep,
  output logic [31:0] eg_match,
  output logic [3:0]  eg_last,
  output logic [3:0]  eg_error,
  output logic [31:0] eg_tag,

  // STATUS
  output logic [3:0]  lane_credit,
  output logic [15:0] credits,
  output logic [3:0]  body_done,
  output logic [3:0]  body_failed,
  output logic [3:0]  fifo_empty,
  output logic [3:0]  send_allow
);

  for (genvar c = 0; c < 4; c++) begin : g_channel
    dse_egress_channel u_channel (
      .clk        (clk),
      .rst_n      (rst_n[c]),
      .scan_en    (scan_en),
      .in_valid   (in_valid[c]),
      .in_data    (in_data[16*c +: 16]),
      .in_keep    (in_keep[2*c +: 2]),
      .in_match   (in_match[8*c +: 8]),
      .in_last    (in_last[c]),
      .in_error   (in_error[c]),
      .in_tag     (in_tag[8*c +: 8]),
      .eg_credit  (eg_credit[c]),
      .eg_valid   (eg_valid[c]),
      .eg_data    (eg_data[16*c +: 16]),
      .eg_keep    (eg_keep[2*c +: 2]),
      .eg_match   (eg_match[8*c +: 8]),
      .eg_last    (eg_last[c]),
      .eg_error   (eg_error[c]),
      .eg_tag     (eg_tag[8*c +: 8]),
      .lane_credit(lane_credit[c]),
      .credits    (credits[4*c +: 4]),
      .fifo_empty (fifo_empty[c]),
      .send_allow (send_allow[c])
    );
  end

  // Terminal beats count as they leave the east register.
  assign body_done   = eg_valid & eg_last;
  assign body_failed = eg_valid & eg_last & eg_error;

endmodule
