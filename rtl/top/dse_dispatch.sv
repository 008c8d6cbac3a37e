// Ingress queue and dispatcher that opens bodies on free lanes and routes beats by tag.
module dse_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_sync_n,

  // WEST STREAM
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_keep,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [7:0]   in_tag,
  input  logic [1:0]   in_format,

  // CONTROL AND STATUS
  input  logic [3:0]   hold,
  output logic [3:0]   body_open,
  output logic [3:0]   body_start,
  output logic         beat_drop,

  // LANE LINKS
  output logic [3:0]   link_valid,
  output logic [127:0] link_data,
  output logic [15:0]  link_keep,
  output logic [3:0]   link_first,
  output logic [3:0]   link_last,
  output logic [7:0]   link_format,
  output logic [31:0]  link_tag,
  input  logic [3:0]   lane_ready
);

  localparam int BEAT_BITS = 156;

  logic                 ready_q;
  logic                 take;
  logic [BEAT_BITS-1:0] in_beat;
  logic                 head_valid;
  logic                 skid_valid;
  logic                 head_clk;
  logic                 skid_clk;
  logic [BEAT_BITS-1:0] head;
  logic [BEAT_BITS-1:0] skid;
  logic                 head_free;
  logic                 head_load;
  logic                 skid_load;
  logic                 head_valid_next;
  logic                 skid_valid_next;
  logic                 head_first;
  logic                 head_last;
  logic [7:0]           head_tag;
  logic [3:0]           open_q;
  logic [7:0]           open_tag [4];
  logic [3:0]           free_lane;
  logic [3:0]           first_lane;
  logic [3:0]           tag_hit;
  logic [3:0]           target;
  logic [3:0]           buffer_free;
  logic [3:0]           buffer_load;
  logic                 dispatch;
  logic                 drop;
  logic                 head_move;

  // INGRESS QUEUE
  // The ready flag is a register, so a skid entry takes the beat that arrives
  // while the head waits.
  assign in_ready = ready_q && core_sync_n;
  assign take     = in_valid && in_ready;
  assign in_beat  = {in_format, in_tag, in_last, in_first, in_keep, in_data};

  assign head_free       = !head_valid || head_move;
  assign head_load       = head_free && (skid_valid || take);
  assign skid_load       = take && (skid_valid || !head_free);
  assign head_valid_next = head_free ? (skid_valid || take) : 1'b1;
  assign skid_valid_next = head_free ? (skid_valid && take) : (skid_valid || take);

  dse_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gclk       (head_clk)
  );

  dse_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gclk       (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= skid_valid ? skid : in_beat;
  end

  always_ff @(posedge skid_clk) begin
    skid <= in_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      ready_q    <= !skid_valid_next;
    end
  end

  // LANE CHOICE
  assign head_first = head[144];
  assign head_last  = head[145];
  assign head_tag   = head[153:146];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      free_lane[l] = !open_q[l] && !hold[l];
      tag_hit[l]   = open_q[l] && (open_tag[l] == head_tag);
    end
  end

  assign first_lane = free_lane & (~free_lane + 4'd1);
  assign target     = head_first ? first_lane : tag_hit;
  assign dispatch   = head_valid && |(target & buffer_free);
  assign drop       = head_valid && !head_first && !(|tag_hit);
  assign head_move  = dispatch || drop;
  assign buffer_load = dispatch ? target : 4'd0;

  // OPEN BODIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 4'd0;
      for (int l = 0; l < 4; l++)
        open_tag[l] <= 8'd0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (buffer_load[l]) begin
          if (head_first) begin
            open_q[l]   <= !head_last;
            open_tag[l] <= head_tag;
          end else if (head_last) begin
            open_q[l] <= 1'b0;
          end
        end
      end
    end
  end

  assign body_open  = open_q;
  assign body_start = head_first ? buffer_load : 4'd0;
  assign beat_drop  = drop;

  // BEAT BUFFERS
  for (genvar l = 0; l < 4; l++) begin : g_lane
    dse_beat_buffer u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .load       (buffer_load[l]),
      .beat       (head),
      .free       (buffer_free[l]),
      .lane_ready (lane_ready[l]),
      .link_valid (link_valid[l]),
      .link_data  (link_data[32*l +: 32]),
      .link_keep  (link_keep[4*l +: 4]),
      .link_first (link_first[l]),
      .link_last  (link_last[l]),
      .link_format(link_format[2*l +: 2]),
      .link_tag   (link_tag[8*l +: 8])
    );
  end

`ifndef SYNTHESIS
  // Checks start with the first reset, not from the power-up state.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!skid_valid || head_valid) else $error("skid entry without head");
    end
  end
`endif

endmodule
