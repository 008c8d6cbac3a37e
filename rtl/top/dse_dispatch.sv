// Ingress queue and dispatcher that opens bodies on free lanes and routes beats by tag.
module dse_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_sync_n,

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

  localparam int BEAT_BITS = 159;   // {lane, assigned, format, tag, last, first, keep, data}

  logic                 ready_q;
  logic [3:0]           room_q;
  logic                 open_allow_q;
  logic [1:0]           lane_q;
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
  logic                 head_bounds_next;
  logic                 head_first;
  logic                 head_last;
  logic [7:0]           head_tag;
  logic                 head_assigned;
  logic [1:0]           head_lane;
  logic [3:0]           open_q;
  logic [3:0]           open_next;
  logic [7:0]           open_tag [4];
  logic [3:0]           free_lane;
  logic [3:0]           first_lane;
  logic [3:0]           assigned_lane;
  logic [3:0]           tag_hit;
  logic [3:0]           target;
  logic [3:0]           buffer_space;
  logic [3:0]           buffer_room_one;
  logic [3:0]           buffer_room_two;
  logic [3:0]           buffer_load;
  logic                 dispatch;
  logic                 drop;
  logic                 head_move;
  logic [3:0]           free_next;
  logic [3:0]           choice_next;
  logic [1:0]           lane_next;
  logic [3:0]           room_next;
  logic                 open_allow_next;

  // INGRESS QUEUE
  // The ready flag is a register, so a skid entry takes the beat that arrives
  // while the head waits.
  assign in_ready = ready_q && core_sync_n;
  assign take     = in_valid && in_ready;
  assign in_beat  = {lane_q, open_allow_q, in_format, in_tag, in_last, in_first, in_keep, in_data};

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
  // A first beat taken while in_open was high carries in_lane with it and opens
  // on that lane, whatever has changed since. Other first beats take the lowest
  // free lane when they reach the head.
  assign head_first    = head[144];
  assign head_last     = head[145];
  assign head_tag      = head[153:146];
  assign head_assigned = head[156];
  assign head_lane     = head[158:157];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      free_lane[l]     = !open_q[l] && !hold[l];
      tag_hit[l]       = open_q[l] && (open_tag[l] == head_tag);
      assigned_lane[l] = (head_lane == 2'(l));
    end
  end

  assign first_lane  = free_lane & (~free_lane + 4'd1);
  assign target      = !head_first ? tag_hit : (head_assigned ? assigned_lane : first_lane);
  assign dispatch    = head_valid && |(target & buffer_space);
  assign drop        = head_valid && !head_first && !(|tag_hit);
  assign head_move   = dispatch || drop;
  assign buffer_load = dispatch ? target : 4'd0;

  // OPEN BODIES
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      open_next[l] = open_q[l];
      if (buffer_load[l] && head_first)
        open_next[l] = !head_last;
      else if (buffer_load[l] && head_last)
        open_next[l] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 4'd0;
      for (int l = 0; l < 4; l++)
        open_tag[l] <= 8'd0;
    end else begin
      open_q <= open_next;
      for (int l = 0; l < 4; l++) begin
        if (buffer_load[l] && head_first)
          open_tag[l] <= head_tag;
      end
    end
  end

  // PACING OUTPUTS
  // The beat taken in this edge is not looked up on the input pins. in_room
  // therefore reserves an entry for the head beat in every lane. in_open stays
  // low while the head holds a first or last beat, which may still take or free
  // a lane, so that in_lane is the lowest free lane in the order beats are taken.
  always_comb begin
    if (!head_free)
      head_bounds_next = head_first || head_last;
    else if (skid_valid)
      head_bounds_next = skid[144] || skid[145];
    else
      head_bounds_next = take && (in_first || in_last);
  end

  assign free_next   = ~open_next & ~hold;
  assign choice_next = free_next & (~free_next + 4'd1);

  always_comb begin
    lane_next = 2'd0;
    for (int l = 3; l >= 0; l--)
      if (choice_next[l])
        lane_next = 2'(l);
  end

  always_comb begin
    for (int l = 0; l < 4; l++)
      room_next[l] = !skid_valid_next && (head_valid_next ? buffer_room_two[l] : buffer_room_one[l]);
  end

  assign open_allow_next = !skid_valid_next && !head_bounds_next && |(choice_next & buffer_room_one);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_q       <= 4'd0;
      open_allow_q <= 1'b0;
      lane_q       <= 2'd0;
    end else begin
      room_q       <= room_next;
      open_allow_q <= open_allow_next;
      lane_q       <= lane_next;
    end
  end

  // Like in_ready, gated by the synchronizer output so that all fall with rst_n.
  assign in_room = room_q & {4{core_sync_n}};
  assign in_open = open_allow_q && core_sync_n;
  assign in_lane = lane_q;

  // A first beat taken under in_open counts for its lane from the handshake,
  // since it may wait at the head behind a beat of a full lane. Other first
  // beats count when they open at the head.
  logic [3:0] port_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      port_start_q <= 4'd0;
    else
      port_start_q <= (take && in_first && open_allow_q) ? 4'(1) << lane_q : 4'd0;
  end

  assign body_open  = open_q;
  assign body_start = port_start_q | ((head_first && !head_assigned) ? buffer_load : 4'd0);
  assign beat_drop  = drop;

  // BEAT BUFFERS
  for (genvar l = 0; l < 4; l++) begin : g_lane
    dse_beat_buffer u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .load       (buffer_load[l]),
      .beat       (head[155:0]),
      .space      (buffer_space[l]),
      .room_one   (buffer_room_one[l]),
      .room_two   (buffer_room_two[l]),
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

  // PACING CHECKS
  // The lane of an offered beat is that of the open body with its tag, or that
  // of a first beat with its tag still in the queue that carries its lane.
  logic [3:0] offered_lane;
  logic [2:0] first_taken [$];   // {assigned, lane} of first beats taken, in order
  logic [2:0] first_oldest;

  always_comb begin
    first_oldest = 3'd0;
    if (first_taken.size() > 0)
      first_oldest = first_taken[0];
  end

  always_comb begin
    for (int l = 0; l < 4; l++)
      offered_lane[l] = open_q[l] && (open_tag[l] == in_tag);
    if (head_valid && head_first && !head_last && head_assigned && head_tag == in_tag)
      offered_lane[head_lane] = 1'b1;
    if (skid_valid && skid[144] && !skid[145] && skid[156] && skid[153:146] == in_tag)
      offered_lane[skid[158:157]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_taken.delete();
    end else begin
      if (buffer_load != 4'd0 && head_first && first_taken.size() > 0) begin
        if (checks_armed && first_oldest[2])
          assert (buffer_load == 4'(1 << first_oldest[1:0]))
            else $error("first beat taken with in_open did not open on in_lane %0d", first_oldest[1:0]);
        void'(first_taken.pop_front());
      end
      if (take && in_first)
        first_taken.push_back({in_open, in_lane});
    end
  end

  // A beat taken under in_room of its lane, or a first beat under in_open, has
  // its entry reserved and never waits at the head of the queue.
  logic reserved [$];            // per queued beat, in order

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved.delete();
    end else begin
      if (checks_armed) begin
        assert (reserved.size() == int'(head_valid) + int'(skid_valid))
          else $error("queue shadow out of step");
        if (head_valid && reserved.size() > 0 && reserved[0])
          assert (head_move) else $error("beat taken under in_room or in_open waits at the head");
      end
      if (head_move && reserved.size() > 0)
        void'(reserved.pop_front());
      if (take)
        reserved.push_back(in_first ? in_open : |(in_room & offered_lane));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(in_valid && !in_first && |(in_room & offered_lane)) || in_ready)
        else $error("beat offered with in_room of its lane high was not taken");
      assert (!(in_valid && in_first && in_open) || in_ready)
        else $error("first beat offered with in_open high was not taken");
    end
  end
`endif

endmodule
