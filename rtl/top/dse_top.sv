// Top level of the decompress-and-scan subsystem with its four lanes and scan partition.
module dse_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // WEST STREAM
  input  logic         in_valid,
  output logic         in_ready,
  output logic [3:0]   in_room,
  output logic         in_open,
  output logic [1:0]   in_lane,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_keep,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [7:0]   in_tag,
  input  logic [1:0]   in_format,

  // EAST CHANNELS
  output logic [3:0]   eg_valid,
  output logic [63:0]  eg_data,
  output logic [7:0]   eg_keep,
  output logic [31:0]  eg_match,
  output logic [3:0]   eg_last,
  output logic [3:0]   eg_error,
  output logic [31:0]  eg_tag,
  input  logic [3:0]   eg_credit,

  // AHB-LITE
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,

  // SCAN
  input  logic         scan_en,
  input  logic [25:0]  scan_in,
  output logic [25:0]  scan_out
);

  // RESETS
  logic        core_sync_n;
  logic [3:0]  lane_rst_n;
  logic        scan_rst_n;
  logic        top_rst_n;
  logic [3:0]  egress_rst_n;
  logic        bridge_rst_n;
  logic        bridge_hreset_n;
  logic        core_down;

  // DISPATCHER TO LANES
  logic [3:0]   link_valid;
  logic [127:0] link_data;
  logic [15:0]  link_keep;
  logic [3:0]   link_first;
  logic [3:0]   link_last;
  logic [7:0]   link_format;
  logic [31:0]  link_tag;
  logic [3:0]   lane_ready;

  // LANES TO SCAN PARTITION
  logic [3:0]   lane_valid;
  logic [63:0]  lane_data;
  logic [7:0]   lane_keep;
  logic [3:0]   lane_last;
  logic [3:0]   lane_error;
  logic [31:0]  lane_tag;
  logic [3:0]   lane_credit;
  logic [3:0]   hop_valid;
  logic [63:0]  hop_data;
  logic [7:0]   hop_keep;
  logic [3:0]   hop_last;
  logic [3:0]   hop_error;
  logic [31:0]  hop_tag;

  // SCAN PARTITION TO EGRESS
  logic [3:0]   scan_valid;
  logic [63:0]  scan_data;
  logic [7:0]   scan_keep;
  logic [31:0]  scan_match;
  logic [3:0]   scan_last;
  logic [3:0]   scan_error;
  logic [31:0]  scan_tag;

  // REGISTER PATH
  logic         bridge_req;
  logic [11:2]  bridge_addr;
  logic         bridge_write;
  logic [31:0]  bridge_wdata;
  logic         bridge_ack;
  logic         resp_error;
  logic [31:0]  resp_rdata;
  logic         core_req;
  logic         core_write;
  logic [11:2]  core_addr;
  logic [31:0]  core_wdata;
  logic         core_ack;
  logic         core_error;
  logic [31:0]  core_rdata;
  logic [3:0]   cfg_lane_req;
  logic         cfg_scan_req;
  logic         cfg_we;
  logic [5:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   sts_lane_ack;
  logic [3:0]   sts_lane_err;
  logic [127:0] sts_lane_rdata;
  logic         sts_scan_ack;
  logic         sts_scan_err;
  logic [31:0]  sts_scan_rdata;
  logic         irq_core;

  // STATUS
  logic [3:0]   hold;
  logic [3:0]   body_open;
  logic [3:0]   body_start;
  logic         beat_drop;
  logic [15:0]  credits;
  logic [3:0]   body_done;
  logic [3:0]   body_failed;
  logic [3:0]   fifo_empty;
  logic [3:0]   send_allow;

  dse_reset_tree u_reset_tree (
    .clk            (clk),
    .hclk           (hclk),
    .rst_n          (rst_n),
    .hresetn        (hresetn),
    .core_sync_n    (core_sync_n),
    .lane_rst_n     (lane_rst_n),
    .scan_rst_n     (scan_rst_n),
    .top_rst_n      (top_rst_n),
    .egress_rst_n   (egress_rst_n),
    .bridge_rst_n   (bridge_rst_n),
    .bridge_hreset_n(bridge_hreset_n),
    .core_down      (core_down)
  );

  dse_dispatch u_dispatch (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .scan_en    (scan_en),
    .core_sync_n(core_sync_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_room    (in_room),
    .in_open    (in_open),
    .in_lane    (in_lane),
    .in_data    (in_data),
    .in_keep    (in_keep),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_tag     (in_tag),
    .in_format  (in_format),
    .hold       (hold),
    .body_open  (body_open),
    .body_start (body_start),
    .beat_drop  (beat_drop),
    .link_valid (link_valid),
    .link_data  (link_data),
    .link_keep  (link_keep),
    .link_first (link_first),
    .link_last  (link_last),
    .link_format(link_format),
    .link_tag   (link_tag),
    .lane_ready (lane_ready)
  );

  // LANES
  dse_lane u_lane0 (
    .clk       (clk),
    .rst_n     (lane_rst_n[0]),
    .in_valid  (link_valid[0]),
    .in_data   (link_data[31:0]),
    .in_keep   (link_keep[3:0]),
    .in_first  (link_first[0]),
    .in_last   (link_last[0]),
    .in_format (link_format[1:0]),
    .in_tag    (link_tag[7:0]),
    .in_ready  (lane_ready[0]),
    .out_valid (lane_valid[0]),
    .out_data  (lane_data[15:0]),
    .out_keep  (lane_keep[1:0]),
    .out_last  (lane_last[0]),
    .out_error (lane_error[0]),
    .out_tag   (lane_tag[7:0]),
    .out_credit(lane_credit[0]),
    .cfg_req   (cfg_lane_req[0]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .sts_ack   (sts_lane_ack[0]),
    .sts_err   (sts_lane_err[0]),
    .sts_rdata (sts_lane_rdata[31:0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[4:0]),
    .scan_out  (scan_out[4:0])
  );

  dse_lane u_lane1 (
    .clk       (clk),
    .rst_n     (lane_rst_n[1]),
    .in_valid  (link_valid[1]),
    .in_data   (link_data[63:32]),
    .in_keep   (link_keep[7:4]),
    .in_first  (link_first[1]),
    .in_last   (link_last[1]),
    .in_format (link_format[3:2]),
    .in_tag    (link_tag[15:8]),
    .in_ready  (lane_ready[1]),
    .out_valid (lane_valid[1]),
    .out_data  (lane_data[31:16]),
    .out_keep  (lane_keep[3:2]),
    .out_last  (lane_last[1]),
    .out_error (lane_error[1]),
    .out_tag   (lane_tag[15:8]),
    .out_credit(lane_credit[1]),
    .cfg_req   (cfg_lane_req[1]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .sts_ack   (sts_lane_ack[1]),
    .sts_err   (sts_lane_err[1]),
    .sts_rdata (sts_lane_rdata[63:32]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[9:5]),
    .scan_out  (scan_out[9:5])
  );

  dse_lane u_lane2 (
    .clk       (clk),
    .rst_n     (lane_rst_n[2]),
    .in_valid  (link_valid[2]),
    .in_data   (link_data[95:64]),
    .in_keep   (link_keep[11:8]),
    .in_first  (link_first[2]),
    .in_last   (link_last[2]),
    .in_format (link_format[5:4]),
    .in_tag    (link_tag[23:16]),
    .in_ready  (lane_ready[2]),
    .out_valid (lane_valid[2]),
    .out_data  (lane_data[47:32]),
    .out_keep  (lane_keep[5:4]),
    .out_last  (lane_last[2]),
    .out_error (lane_error[2]),
    .out_tag   (lane_tag[23:16]),
    .out_credit(lane_credit[2]),
    .cfg_req   (cfg_lane_req[2]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .sts_ack   (sts_lane_ack[2]),
    .sts_err   (sts_lane_err[2]),
    .sts_rdata (sts_lane_rdata[95:64]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[14:10]),
    .scan_out  (scan_out[14:10])
  );

  dse_lane u_lane3 (
    .clk       (clk),
    .rst_n     (lane_rst_n[3]),
    .in_valid  (link_valid[3]),
    .in_data   (link_data[127:96]),
    .in_keep   (link_keep[15:12]),
    .in_first  (link_first[3]),
    .in_last   (link_last[3]),
    .in_format (link_format[7:6]),
    .in_tag    (link_tag[31:24]),
    .in_ready  (lane_ready[3]),
    .out_valid (lane_valid[3]),
    .out_data  (lane_data[63:48]),
    .out_keep  (lane_keep[7:6]),
    .out_last  (lane_last[3]),
    .out_error (lane_error[3]),
    .out_tag   (lane_tag[31:24]),
    .out_credit(lane_credit[3]),
    .cfg_req   (cfg_lane_req[3]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .sts_ack   (sts_lane_ack[3]),
    .sts_err   (sts_lane_err[3]),
    .sts_rdata (sts_lane_rdata[127:96]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:15]),
    .scan_out  (scan_out[19:15])
  );

  // LINK REGISTER
  // The one top register on each lane-to-scan link, cycle 1 of the latency.
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      hop_valid <= '0;
      hop_data  <= '0;
      hop_keep  <= '0;
      hop_last  <= '0;
      hop_error <= '0;
      hop_tag   <= '0;
    end else begin
      hop_valid <= lane_valid;
      hop_data  <= lane_data;
      hop_keep  <= lane_keep;
      hop_last  <= lane_last;
      hop_error <= lane_error;
      hop_tag   <= lane_tag;
    end
  end

  // SCAN PARTITION
  dse_scan u_scan (
    .clk      (clk),
    .rst_n    (scan_rst_n),
    .in_valid (hop_valid),
    .in_data  (hop_data),
    .in_keep  (hop_keep),
    .in_last  (hop_last),
    .in_error (hop_error),
    .in_tag   (hop_tag),
    .out_valid(scan_valid),
    .out_data (scan_data),
    .out_keep (scan_keep),
    .out_match(scan_match),
    .out_last (scan_last),
    .out_error(scan_error),
    .out_tag  (scan_tag),
    .cfg_req  (cfg_scan_req),
    .cfg_we   (cfg_we),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .sts_ack  (sts_scan_ack),
    .sts_err  (sts_scan_err),
    .sts_rdata(sts_scan_rdata),
    .scan_en  (scan_en),
    .scan_in  (scan_in[21:20]),
    .scan_out (scan_out[21:20])
  );

  // The top's own chains are stitched by the flow.
  assign scan_out[25:22] = 4'd0;

  // EGRESS
  dse_egress u_egress (
    .clk        (clk),
    .rst_n      (egress_rst_n),
    .scan_en    (scan_en),
    .in_valid   (scan_valid),
    .in_data    (scan_data),
    .in_keep    (scan_keep),
    .in_match   (scan_match),
    .in_last    (scan_last),
    .in_error   (scan_error),
    .in_tag     (scan_tag),
    .eg_credit  (eg_credit),
    .eg_valid   (eg_valid),
    .eg_data    (eg_data),
    .eg_keep    (eg_keep),
    .eg_match   (eg_match),
    .eg_last    (eg_last),
    .eg_error   (eg_error),
    .eg_tag     (eg_tag),
    .lane_credit(lane_credit),
    .credits    (credits),
    .body_done  (body_done),
    .body_failed(body_failed),
    .fifo_empty (fifo_empty),
    .send_allow (send_allow)
  );

  // REGISTER PATH
  dse_ahb_slave u_ahb_slave (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .core_down   (core_down),
    .bridge_req  (bridge_req),
    .bridge_addr (bridge_addr),
    .bridge_write(bridge_write),
    .bridge_wdata(bridge_wdata),
    .bridge_ack  (bridge_ack),
    .resp_error  (resp_error),
    .resp_rdata  (resp_rdata),
    .irq_core    (irq_core),
    .irq         (irq)
  );

  dse_bridge_core u_bridge_core (
    .clk       (clk),
    .rst_n     (bridge_rst_n),
    .bus_req   (bridge_req),
    .bus_addr  (bridge_addr),
    .bus_write (bridge_write),
    .bus_wdata (bridge_wdata),
    .bus_ack   (bridge_ack),
    .resp_error(resp_error),
    .resp_rdata(resp_rdata),
    .core_req  (core_req),
    .core_write(core_write),
    .core_addr (core_addr),
    .core_wdata(core_wdata),
    .core_ack  (core_ack),
    .core_error(core_error),
    .core_rdata(core_rdata)
  );

  dse_core_regs u_core_regs (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .core_req      (core_req),
    .core_write    (core_write),
    .core_addr     (core_addr),
    .core_wdata    (core_wdata),
    .core_ack      (core_ack),
    .core_error    (core_error),
    .core_rdata    (core_rdata),
    .cfg_lane_req  (cfg_lane_req),
    .cfg_scan_req  (cfg_scan_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .sts_lane_ack  (sts_lane_ack),
    .sts_lane_err  (sts_lane_err),
    .sts_lane_rdata(sts_lane_rdata),
    .sts_scan_ack  (sts_scan_ack),
    .sts_scan_err  (sts_scan_err),
    .sts_scan_rdata(sts_scan_rdata),
    .hold          (hold),
    .body_open     (body_open),
    .body_start    (body_start),
    .beat_drop     (beat_drop),
    .credits       (credits),
    .body_done     (body_done),
    .body_failed   (body_failed),
    .irq_core      (irq_core)
  );

`ifndef SYNTHESIS
  // LATENCY CHECKS
  // Lane beats are kept for nine cycles. The link and the scan partition must
  // deliver every beat to the egress exactly seven cycles after the lane's
  // output register, and a beat that meets an empty FIFO and an open credit
  // must be in the east register two cycles later.
  localparam int BEAT_BITS = 29;

  logic [BEAT_BITS-1:0] lane_beat [4];
  logic [BEAT_BITS-1:0] scan_beat [4];
  logic [BEAT_BITS-1:0] east_beat [4];
  logic [BEAT_BITS-1:0] beat_history [4][1:9];
  logic [3:0]           empty_history [1:2];
  logic [3:0]           allow_history;
  logic [3:0]           settle = 4'd0;  // cycles since the core left reset, up to 15
  logic                 checks_armed = 1'b0;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      lane_beat[c] = {lane_valid[c], lane_data[16*c +: 16], lane_keep[2*c +: 2], lane_last[c], lane_error[c], lane_tag[8*c +: 8]};
      scan_beat[c] = {scan_valid[c], scan_data[16*c +: 16], scan_keep[2*c +: 2], scan_last[c], scan_error[c], scan_tag[8*c +: 8]};
      east_beat[c] = {eg_valid[c], eg_data[16*c +: 16], eg_keep[2*c +: 2], eg_last[c], eg_error[c], eg_tag[8*c +: 8]};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      beat_history[c][1] <= lane_beat[c];
      for (int d = 2; d <= 9; d++)
        beat_history[c][d] <= beat_history[c][d-1];
    end
    empty_history[1] <= fifo_empty;
    empty_history[2] <= empty_history[1];
    allow_history    <= send_allow;
    if (!top_rst_n)
      checks_armed <= 1'b1;
    if (!top_rst_n)
      settle <= 4'd0;
    else if (settle != 4'd15)
      settle <= settle + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (top_rst_n && checks_armed && settle > 4'd9) begin
      for (int c = 0; c < 4; c++) begin
        assert (scan_beat[c] == beat_history[c][7])
          else $error("channel %0d: lane beat did not reach the egress in cycle 8", c);
        if (beat_history[c][9][BEAT_BITS-1] && empty_history[2][c] && allow_history[c])
          assert (east_beat[c] == beat_history[c][9])
            else $error("channel %0d: beat not in the east register in cycle 9", c);
      end
    end
  end
`endif

endmodule
