// Decode lane partition: the Deflate decoder half and the output half.
module dse_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_keep,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [1:0]  in_format,
  input  logic [7:0]  in_tag,
  output logic        in_ready,
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic [1:0]  out_keep,
  output logic        out_last,
  output logic        out_error,
  output logic [7:0]  out_tag,
  input  logic        out_credit,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        sts_ack,
  output logic        sts_err,
  output logic [31:0] sts_rdata,
  input  logic        scan_en,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  // RESET DISTRIBUTION
  // The reset is registered at the port, so the tree to every flop of the lane starts from a local
  // register and not from the top's wire.
  logic front_rst_n;
  logic back_rst_n;

  always_ff @(posedge clk) begin
    front_rst_n <= rst_n;
    back_rst_n <= rst_n;
  end

  // DECODER HALF
  logic        tok_valid;
  logic [2:0]  tok_kind;
  logic [31:0] tok_data;
  logic [31:0] tok_aux;
  logic [2:0]  tok_count;
  logic [8:0]  tok_len;
  logic [15:0] tok_dist;
  logic        tok_ready;
  logic [31:0] in_bytes;
  logic [31:0] out_bytes;
  logic        block_seen;
  logic        header_busy;

  dse_lane_front u_front (
    .clk        (clk),
    .rst_n      (front_rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_keep    (in_keep),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_format  (in_format),
    .in_tag     (in_tag),
    .in_ready   (in_ready),
    .tok_valid  (tok_valid),
    .tok_kind   (tok_kind),
    .tok_data   (tok_data),
    .tok_aux    (tok_aux),
    .tok_count  (tok_count),
    .tok_len    (tok_len),
    .tok_dist   (tok_dist),
    .tok_ready  (tok_ready),
    .in_bytes   (in_bytes),
    .out_bytes  (out_bytes),
    .block_seen (block_seen),
    .header_busy(header_busy)
  );

  // OUTPUT HALF
  dse_lane_back u_back (
    .clk        (clk),
    .rst_n      (back_rst_n),
    .scan_en    (scan_en),
    .tok_valid  (tok_valid),
    .tok_kind   (tok_kind),
    .tok_data   (tok_data),
    .tok_aux    (tok_aux),
    .tok_count  (tok_count),
    .tok_len    (tok_len),
    .tok_dist   (tok_dist),
    .tok_ready  (tok_ready),
    .in_bytes   (in_bytes),
    .out_bytes  (out_bytes),
    .block_seen (block_seen),
    .header_busy(header_busy),
    .body_open  (in_valid && in_first),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_keep   (out_keep),
    .out_last   (out_last),
    .out_error  (out_error),
    .out_tag    (out_tag),
    .out_credit (out_credit),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .sts_ack    (sts_ack),
    .sts_err    (sts_err),
    .sts_rdata  (sts_rdata)
  );

  // Chains are stitched by the flow.
  assign scan_out = '0;

endmodule
