`timescale 1ns/1ps

module dse_tb_source
  import dse_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         in_valid,
  input  logic         in_ready,
  input  logic [3:0]   in_room,
  input  logic         in_open,
  input  logic [1:0]   in_lane,
  output logic [127:0] in_data,
  output logic [15:0]  in_keep,
  output logic         in_first,
  output logic         in_last,
  output logic [7:0]   in_tag,
  output logic [1:0]   in_format
);

  // CONTROL
  bit active;
  bit finished;
  bit serial;
  bit check_lanes;
  int gap_percent;
  int tag_flip;
  int pause_at;
  int order [MAX_BEATS];
  int order_count;
  int position;
  int idle_left;
  int unsigned random_state;
  int accepted;

  // PACED MODE
  // Every body has its own queue of beats. Bodies are served round-robin, and a beat is offered only
  // while in_room or in_open says that it will be taken.
  bit paced;
  int paced_line [MAX_BEATS];
  int body_start_line [MAX_BODIES];
  int body_beats [MAX_BODIES];
  int body_sent [MAX_BODIES];
  int body_limit [MAX_BODIES];
  int body_paced_lane [MAX_BODIES];
  int paced_end;
  int paced_next;
  int paced_served;
  int live [$];
  int offered_body;
  int paced_refused;
  int opened_held;
  int open_wait_cycles;

  // A paced body whose next beat is offered at once, whatever in_room and its limit show (one beat)
  int force_body;
  logic [3:0] forced_room;

  // FIRST BEATS WAITING FOR A LANE
  // A first beat taken by the in_ready-only source while every free lane is held waits in the
  // dispatcher. Its lane is settled when HOLD changes, from the lanes that were open when it was
  // taken and those of the waiting first beats ahead of it.
  int waiting_tag [$];
  int waiting_body [$];
  int waiting_id [$];
  logic [3:0] waiting_busy [$];
  logic [31:0] waiting_ahead [$];  // ids of waiting bodies still open when this one was taken
  bit waiting_closed [$];
  int next_waiting_id;

  // one crafted beat, offered before the next beat of the sequence
  bit inject_pending;
  logic [127:0] inject_data;
  logic [15:0]  inject_keep;
  logic         inject_first;
  logic         inject_last;
  logic [7:0]   inject_tag;
  logic [1:0]   inject_format;

  // BODIES OPEN AT THE DISPATCHER
  int open_lane [256];
  int open_dispatch [256];
  bit lane_open [CHANNELS];
  int open_count;

  // OFFERED BEAT
  bit offered;
  int offered_line;
  bit offered_inject;
  bit taken;

  initial begin
    active = 0;
    finished = 1;
    serial = 0;
    check_lanes = 0;
    gap_percent = 0;
    tag_flip = 0;
    pause_at = -1;
    order_count = 0;
    position = 0;
    idle_left = 0;
    random_state = 32'h0bad_cafe;
    accepted = 0;
    inject_pending = 0;
    offered = 0;
    offered_line = 0;
    offered_inject = 0;
    taken = 0;
    paced = 0;
    paced_end = 0;
    paced_next = 0;
    paced_served = -1;
    offered_body = -1;
    paced_refused = 0;
    opened_held = 0;
    open_wait_cycles = 0;
    force_body = -1;
    forced_room = '0;
    drive_idle();
    forget_open();
  end

  function automatic void drive_idle();
    in_valid = 1'b0;
    in_data = '0;
    in_keep = '0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_tag = '0;
    in_format = '0;
  endfunction

  function automatic void forget_open();
    for (int tag = 0; tag < 256; tag++) begin
      open_lane[tag] = -1;
      open_dispatch[tag] = -1;
    end
    for (int lane = 0; lane < CHANNELS; lane++) begin
      lane_open[lane] = 0;
    end
    open_count = 0;
    live.delete();
    waiting_tag.delete();
    waiting_body.delete();
    waiting_id.delete();
    waiting_busy.delete();
    waiting_ahead.delete();
    waiting_closed.delete();
    next_waiting_id = 0;
  endfunction

  // Beats of every body are sent together in serial mode, which keeps the source legal when HOLD
  // leaves fewer than four lanes.
  task automatic start(input bit serial_order, input int flip, input int gaps, input bit lanes_checked,
                       input int first_body = 0, input int bodies = -1);
    int body;
    int last_body;
    order_count = 0;
    last_body = bodies < 0 ? body_count : first_body + bodies;
    if (serial_order) begin
      for (body = first_body; body < last_body; body++) begin
        for (int line = 0; line < beat_count; line++) begin
          if (beat_body[line] == body) begin
            order[order_count] = line;
            order_count++;
          end
        end
      end
    end else begin
      for (int line = 0; line < beat_count; line++) begin
        order[order_count] = line;
        order_count++;
      end
    end
    paced = 0;
    serial = serial_order;
    tag_flip = flip;
    gap_percent = gaps;
    check_lanes = lanes_checked;
    position = 0;
    idle_left = -1;
    pause_at = -1;
    finished = (order_count == 0);
    active = 1;
  endtask

  function automatic void inject(logic [127:0] data, logic [15:0] keep, logic first, logic last,
                                 logic [7:0] tag, logic [1:0] format);
    inject_data = data;
    inject_keep = keep;
    inject_first = first;
    inject_last = last;
    inject_tag = tag;
    inject_format = format;
    inject_pending = 1;
  endfunction

  // Bodies in the order of their first beats, each with its own queue of beats
  task automatic start_paced(input int flip, input int gaps, input bit lanes_checked, input int first_body = 0,
                             input int bodies = -1);
    int last_body;
    int fill [MAX_BODIES];
    last_body = bodies < 0 ? body_count : first_body + bodies;
    for (int body = first_body; body < last_body; body++) begin
      body_beats[body] = 0;
      body_sent[body] = 0;
      body_paced_lane[body] = -1;
    end
    for (int line = 0; line < beat_count; line++) begin
      if (beat_body[line] >= first_body && beat_body[line] < last_body) begin
        body_beats[beat_body[line]]++;
      end
    end
    order_count = 0;
    for (int body = first_body; body < last_body; body++) begin
      body_start_line[body] = order_count;
      body_limit[body] = body_beats[body];
      fill[body] = order_count;
      order_count += body_beats[body];
    end
    for (int line = 0; line < beat_count; line++) begin
      if (beat_body[line] >= first_body && beat_body[line] < last_body) begin
        paced_line[fill[beat_body[line]]] = line;
        fill[beat_body[line]]++;
      end
    end
    paced_next = first_body;
    paced_end = last_body;
    paced_served = -1;
    paced = 1;
    serial = 0;
    tag_flip = flip;
    gap_percent = gaps;
    check_lanes = lanes_checked;
    position = 0;
    pause_at = -1;
    finished = (order_count == 0);
    active = !finished;
  endtask

  // In-ready-only mode on a sequence of beats given line by line
  task automatic start_lines(input int lines [$], input int flip);
    order_count = 0;
    foreach (lines[index]) begin
      order[order_count] = lines[index];
      order_count++;
    end
    paced = 0;
    serial = 1;
    tag_flip = flip;
    gap_percent = 0;
    check_lanes = 0;
    position = 0;
    idle_left = -1;
    pause_at = -1;
    finished = (order_count == 0);
    active = !finished;
  endtask

  function automatic int beat_line_of(int body, int count);
    for (int line = 0; line < beat_count; line++) begin
      if (beat_body[line] == body) begin
        if (count == 0) begin
          return line;
        end
        count--;
      end
    end
    return -1;
  endfunction

  function automatic bit paced_idle();
    for (int index = 0; index < live.size(); index++) begin
      if (body_sent[live[index]] < body_limit[live[index]]) begin
        return 0;
      end
    end
    return !offered && !(paced_next < paced_end && body_limit[paced_next] > 0);
  endfunction

  // Lanes of waiting first beats, once HOLD has changed
  function automatic void settle_waiting();
    logic [3:0] busy;
    int lane;
    while (waiting_tag.size() != 0) begin
      busy = waiting_busy[0];
      lane = -1;
      for (int candidate = CHANNELS - 1; candidate >= 0; candidate--) begin
        if (!busy[candidate] && !hold_model[candidate]) begin
          lane = candidate;
        end
      end
      if (lane < 0) begin
        return;
      end
      open_on(waiting_tag[0], waiting_body[0], lane);
      if (waiting_closed[0]) begin
        lane_open[lane] = 0;
      end else begin
        open_lane[waiting_tag[0]] = lane;
      end
      for (int index = 1; index < waiting_busy.size(); index++) begin
        if (waiting_ahead[index][waiting_id[0] % 32]) begin
          waiting_busy[index][lane] = 1'b1;
        end
      end
      waiting_tag.pop_front();
      waiting_body.pop_front();
      waiting_id.pop_front();
      waiting_busy.pop_front();
      waiting_ahead.pop_front();
      waiting_closed.pop_front();
    end
  endfunction

  // Position in the sequence of the first beat after the body's first `count` beats
  function automatic int position_of_beat(int body, int count);
    int seen;
    seen = 0;
    for (int index = 0; index < order_count; index++) begin
      if (beat_body[order[index]] == body) begin
        if (seen == count) begin
          return index;
        end
        seen++;
      end
    end
    return order_count;
  endfunction

  function automatic int last_position_of(int body);
    for (int index = order_count - 1; index >= 0; index--) begin
      if (beat_body[order[index]] == body) begin
        return index;
      end
    end
    return order_count;
  endfunction

  // ACCEPTED BEAT
  function automatic void open_on(logic [7:0] tag, int body, int lane);
    int dispatch;
    dispatch = dispatch_count;
    dispatch_count++;
    dispatch_body[dispatch] = body;
    dispatch_tag[dispatch] = int'(tag);
    dispatch_lane[dispatch] = lane;
    dispatch_cycle[dispatch] = cycle + 1;
    first_data_cycle[dispatch] = 0;
    warm_cycle[dispatch] = 0;
    last_data_cycle[dispatch] = 0;
    end_cycle[dispatch] = 0;
    out_bytes[dispatch] = 0;
    ended[dispatch] = 0;
    channel_queue[lane].push_back(dispatch);
    if (verbose) begin
      $display("OPEN cycle %0d: tag %02h on lane %0d (body %0d)", cycle + 1, tag, lane, body);
    end
    last_dispatch[lane] = dispatch;
    if (check_lanes && body_lane[body] != lane) begin
      miss($sformatf("tag %02h opens on lane %0d here, on lane %0d in expect.hex", tag, lane, body_lane[body]));
    end
    lane_open[lane] = 1;
    open_dispatch[tag] = dispatch;
  endfunction

  function automatic void close_lane(logic [7:0] tag);
    if (open_lane[tag] >= 0) begin
      lane_open[open_lane[tag]] = 0;
    end
    open_lane[tag] = -1;
    open_dispatch[tag] = -1;
  endfunction

  function automatic void take(logic first, logic last, logic [7:0] tag, logic [15:0] keep, int body,
                               logic shown_open, logic [1:0] shown_lane);
    logic [31:0] ahead;
    int lane;
    if (first) begin
      if (open_lane[tag] != -1) begin
        miss($sformatf("source opened tag %02h twice", tag));
      end
      if (body < 0) begin
        miss("crafted beats may not open a body");
        return;
      end
      open_count++;
      if (shown_open) begin
        lane = int'(shown_lane);
        body_paced_lane[body] = lane;
        open_lane[tag] = lane;
        open_on(tag, body, lane);
      end else begin
        ahead = '0;
        foreach (waiting_id[index]) begin
          if (!waiting_closed[index]) begin
            ahead[waiting_id[index] % 32] = 1'b1;
          end
        end
        waiting_tag.push_back(int'(tag));
        waiting_body.push_back(body);
        waiting_id.push_back(next_waiting_id);
        waiting_busy.push_back({lane_open[3], lane_open[2], lane_open[1], lane_open[0]});
        waiting_ahead.push_back(ahead);
        waiting_closed.push_back(0);
        next_waiting_id++;
        open_lane[tag] = -2;
        settle_waiting();
      end
    end
    if (open_lane[tag] == -1) begin
      dropped_model++;
      return;
    end
    if (last) begin
      if (open_lane[tag] == -2) begin
        foreach (waiting_tag[index]) begin
          if (waiting_tag[index] == int'(tag)) begin
            waiting_closed[index] = 1;
          end
        end
        open_lane[tag] = -1;
        open_dispatch[tag] = -1;
      end else begin
        close_lane(tag);
      end
      open_count--;
    end
  endfunction

  // Next paced body: the first after the last one served that may send now
  function automatic int paced_choice(logic [3:0] room, logic open_shown);
    int choice;
    int wrap;
    int body;
    choice = -1;
    wrap = -1;
    foreach (live[index]) begin
      body = live[index];
      if (body_sent[body] < body_limit[body] && room[body_paced_lane[body]]) begin
        if (body > paced_served && (choice < 0 || body < choice)) begin
          choice = body;
        end
        if (wrap < 0 || body < wrap) begin
          wrap = body;
        end
      end
    end
    body = paced_next;
    if (open_shown && body < paced_end && body_limit[body] > 0 && open_count < CHANNELS
        && open_lane[beat_tag(paced_line[body_start_line[body]]) ^ 8'(tag_flip)] == -1) begin
      if (body > paced_served && (choice < 0 || body < choice)) begin
        choice = body;
      end
      if (wrap < 0 || body < wrap) begin
        wrap = body;
      end
    end
    return choice >= 0 ? choice : wrap;
  endfunction

  // DRIVER
  // Inputs change at the falling edge, half a cycle from the edge that samples them. The beat is
  // taken at that edge when in_ready, a register output, is high now. in_room, in_open and in_lane
  // are registers too, so what they show now holds for that edge.
  always @(negedge clk) begin
    logic ready;
    logic [3:0] room;
    logic open_shown;
    logic [1:0] lane_shown;
    int line;
    int body;

    ready = in_ready;
    room = in_room;
    open_shown = in_open;
    lane_shown = in_lane;
    if (!rst_n) begin
      if (active || open_count != 0) begin
        active = 0;
        finished = 1;
        forget_open();
      end
      dropped_model = 0;
      hold_model = 4'hF;
      hold_sure = 4'hF;
      inject_pending = 0;
      force_body = -1;
      offered = 0;
      taken = 0;
      drive_idle();
    end else begin

      // beat taken at the last edge
      if (taken) begin
        taken = 0;
        offered = 0;
        if (offered_inject) begin
          inject_pending = 0;
        end else if (paced) begin
          body = offered_body;
          if (body == force_body) begin
            force_body = -1;
          end
          if (body_sent[body] == 0) begin
            live.push_back(body);
            paced_next++;
          end
          body_sent[body]++;
          if (body_sent[body] == body_beats[body]) begin
            foreach (live[index]) begin
              if (live[index] == body) begin
                live.delete(index);
                break;
              end
            end
          end
          paced_served = body;
          position++;
          if (position >= order_count) begin
            finished = 1;
            active = 0;
          end
        end else begin
          position++;
          idle_left = -1;
          if (position >= order_count) begin
            finished = 1;
            active = 0;
          end
        end
      end

      // a paced body that waits for in_open
      if (paced && active && paced_next < paced_end && body_limit[paced_next] > 0 && !open_shown) begin
        open_wait_cycles++;
      end

      // next beat
      if (offered) begin
        // a beat stays on the port until it is taken
      end else if (inject_pending) begin
        in_valid = 1'b1;
        in_data = inject_data;
        in_keep = inject_keep;
        in_first = inject_first;
        in_last = inject_last;
        in_tag = inject_tag;
        in_format = inject_format;
        offered = 1;
        offered_inject = 1;
      end else if (active && paced) begin
        body = -1;
        if (force_body >= 0 && body_sent[force_body] > 0 && body_sent[force_body] < body_beats[force_body]) begin
          body = force_body;
          forced_room = room;
        end else if (gap_percent == 0 || random_below(random_state, 100) >= gap_percent) begin
          body = paced_choice(room, open_shown);
        end
        if (body < 0) begin
          drive_idle();
        end else begin
          line = paced_line[body_start_line[body] + body_sent[body]];
          in_valid = 1'b1;
          in_data = beat_data(line);
          in_keep = beat_keep(line);
          in_first = beat_first(line);
          in_last = beat_last(line);
          in_tag = beat_tag(line) ^ 8'(tag_flip);
          in_format = beat_format(line);
          offered = 1;
          offered_inject = 0;
          offered_line = line;
          offered_body = body;
        end
      end else if (active && position != pause_at) begin
        line = order[position];
        if (idle_left < 0) begin
          idle_left = serial ? 0 : int'(beat_gap(line));
          if (gap_percent > 0 && random_below(random_state, 100) < gap_percent) begin
            idle_left += 1 + random_below(random_state, 6);
          end
        end
        if (idle_left > 0) begin
          idle_left--;
          drive_idle();
        end else begin
          in_valid = 1'b1;
          in_data = beat_data(line);
          in_keep = beat_keep(line);
          in_first = beat_first(line);
          in_last = beat_last(line);
          in_tag = beat_tag(line) ^ 8'(tag_flip);
          in_format = beat_format(line);
          offered = 1;
          offered_inject = 0;
          offered_line = line;
        end
      end else begin
        drive_idle();
      end

      // in_lane must name a lane that is free of open bodies and not held
      if (paced && open_shown && (lane_open[lane_shown] || hold_sure[lane_shown])) begin
        opened_held++;
        if (opened_held <= 3) begin
          if (lane_open[lane_shown]) begin
            miss($sformatf("in_open high with in_lane %0d, which holds an open body", lane_shown));
          end else begin
            miss($sformatf("in_open high with in_lane %0d, which is held", lane_shown));
          end
        end
      end

      // A paced beat is offered only where the outputs promise that it is taken
      if (offered && paced && !offered_inject && !ready) begin
        paced_refused++;
        if (paced_refused <= 3) begin
          if (in_first) begin
            miss($sformatf("paced first beat of tag %02h offered with in_open high and in_ready low", in_tag));
          end else begin
            miss($sformatf("paced beat of tag %02h offered with in_room[%0d] high and in_ready low", in_tag,
                           body_paced_lane[offered_body]));
          end
        end
      end

      if (offered && ready) begin
        taken = 1;
        accepted++;
        take(in_first, in_last, in_tag, in_keep, offered_inject ? -1 : beat_body[offered_line],
             paced && !offered_inject && open_shown, lane_shown);
      end
    end
  end

endmodule
