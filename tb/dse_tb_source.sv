`timescale 1ns/1ps

module dse_tb_source
  import dse_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         in_valid,
  input  logic         in_ready,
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
  function automatic void take(logic first, logic last, logic [7:0] tag, logic [15:0] keep, int body);
    int lane;
    int dispatch;
    if (first) begin
      if (open_lane[tag] >= 0) begin
        miss($sformatf("source opened tag %02h twice", tag));
      end
      lane = -1;
      for (int candidate = CHANNELS - 1; candidate >= 0; candidate--) begin
        if (!lane_open[candidate] && !hold_model[candidate]) begin
          lane = candidate;
        end
      end
      if (lane < 0) begin
        miss($sformatf("source opened tag %02h with no free lane", tag));
        return;
      end
      if (body < 0) begin
        miss("crafted beats may not open a body");
        return;
      end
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
      if (check_lanes && body >= 0 && body_lane[body] != lane) begin
        miss($sformatf("tag %02h opens on lane %0d here, on lane %0d in expect.hex", tag, lane, body_lane[body]));
      end
      lane_open[lane] = 1;
      open_lane[tag] = lane;
      open_dispatch[tag] = dispatch;
      open_count++;
    end
    if (open_lane[tag] < 0) begin
      dropped_model++;
      return;
    end
    if (last) begin
      lane_open[open_lane[tag]] = 0;
      open_lane[tag] = -1;
      open_dispatch[tag] = -1;
      open_count--;
    end
  endfunction

  // DRIVER
  // Inputs change at the falling edge, half a cycle from the edge that samples them. The beat is
  // taken at that edge when in_ready, a register output, is high now.
  always @(negedge clk) begin
    logic ready;
    int line;

    ready = in_ready;
    if (!rst_n) begin
      if (active || open_count != 0) begin
        active = 0;
        finished = 1;
        forget_open();
      end
      dropped_model = 0;
      hold_model = '0;
      inject_pending = 0;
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
        end else begin
          position++;
          idle_left = -1;
          if (position >= order_count) begin
            finished = 1;
            active = 0;
          end
        end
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

      if (offered && ready) begin
        taken = 1;
        accepted++;
        take(in_first, in_last, in_tag, in_keep, offered_inject ? -1 : beat_body[offered_line]);
      end
    end
  end

endmodule
