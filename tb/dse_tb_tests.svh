  // VECTOR SETS
  task automatic use_set(string name);
    string root;
    root = "tests/cases/vectors";
    void'($value$plusargs("vectors=%s", root));
    read_vectors({root, "/", name});
    note($sformatf("set %s: %0d beats, %0d bodies, %0d table writes", name, beat_count, body_count, table_count));
  endtask

  function automatic int longest_body();
    int best;
    int best_beats;
    int beats;
    best = 0;
    best_beats = -1;
    for (int body = 0; body < body_count; body++) begin
      beats = 0;
      for (int line = 0; line < beat_count; line++) begin
        beats += int'(beat_body[line] == body);
      end
      if (beats > best_beats) begin
        best = body;
        best_beats = beats;
      end
    end
    return best;
  endfunction

  function automatic int first_on_channel(int first_dispatch, int channel);
    for (int index = first_dispatch; index < dispatch_count; index++) begin
      if (dispatch_lane[index] == channel) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Cycle in which a channel's byte count since a cycle reaches a number
  function automatic int unsigned cycle_of_byte(int channel, int unsigned from_cycle, int count);
    int total;
    total = 0;
    for (int unsigned index = from_cycle; index < trace_base + TRACE_CYCLES; index++) begin
      total += trace_bytes[channel][index - trace_base];
      if (total >= count) begin
        return index;
      end
    end
    return 0;
  endfunction

  task automatic start_trace();
    trace_base = cycle;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int index = 0; index < TRACE_CYCLES; index++) begin
        trace_bytes[channel][index] = 0;
      end
    end
    trace_on = 1;
  endtask

  // WORKLOAD
  // The rule tables are loaded, so the flags of every byte are checked and the scan partition sees the
  // state changes that give its power.
  task automatic test_workload();
    logic [31:0] value;
    int first;
    int flagged;
    real rate;
    real ready_only_rate;
    realtime traffic_from;

    use_set("workload");
    power_up(1);
    open_lanes(4'hF);
    set_all_policies(0, 100);
    paced_watch = 1;
    start_trace();
    first = dispatch_count;
    traffic_from = $realtime;
    u_source.start_paced(0, 0, 1);
    drain();
    print_bodies();
    rate = window_rate(first, "workload", 1);

    // Most of the run before the paced pass is the table load, so the pass is marked for a power window
    $display("FIGURE traffic_from_ns %0.1f", traffic_from);
    $display("FIGURE traffic_to_ns %0.1f", $realtime);
    note($sformatf("paced source: %0d cycles with a body waiting for in_open", u_source.open_wait_cycles));

    // east credits were never short, so no beat waited in an egress FIFO
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (sink_lowest_credits(channel) < 1) begin
        miss($sformatf("channel %0d ran out of east credit in the workload", channel));
      end
    end

    // Each body is one block, so the window ends before every block's end. Header cycles are the
    // block-header cost, kept out of the window. The source keeps every lane's input ahead and
    // credits are never short, so the model's header cycles hold exactly.
    for (int lane = 0; lane < CHANNELS; lane++) begin
      if (block_done_model[lane] != 1) begin
        miss($sformatf("lane %0d: the model gives %0d blocks, the window needs one block per body", lane,
                       block_done_model[lane]));
      end
      check_block_counts(lane, 1);
    end

    // Flags of every byte against expect.hex, which holds them only on each body's own lane
    flagged = 0;
    for (int dispatch = first; dispatch < dispatch_count; dispatch++) begin
      if (dispatch_lane[dispatch] != body_lane[dispatch_body[dispatch]]) begin
        miss($sformatf("tag %02h ran on lane %0d, so its flags were not compared with expect.hex",
                       dispatch_tag[dispatch], dispatch_lane[dispatch]));
      end
      for (int position = 0; position < body_bytes[dispatch_body[dispatch]]; position++) begin
        flagged += int'(expect_flags(dispatch_body[dispatch], position) != 4'd0);
      end
    end
    note($sformatf("flags checked on every byte, %0d bytes flagged by the rules", flagged));
    if (flagged == 0) begin
      miss("no byte of the workload is flagged, so the flag check proves nothing");
    end

    // every lane sent at full rate without waiting for internal credit
    for (int lane = 0; lane < CHANNELS; lane++) begin
      u_ahb.read(lane_register(lane, CREDIT_WAIT), value);
      if (value != 0) begin
        miss($sformatf("lane %0d CREDIT_WAIT is %0d after the workload", lane, value));
      end
    end
    check_end_registers();

    // The same bodies from a source that sees only in_ready and sends them beat by beat in turn.
    // Its rate is printed for comparison and is not a figure.
    paced_watch = 0;
    start_trace();
    first = dispatch_count;
    west_stall_longest = 0;
    send_set(0, 8'h80, 0, 1);
    drain();
    ready_only_rate = window_rate(first, "workload-ready-only", 0);
    note($sformatf("bytes per cycle: %0.4f with the paced source, %0.4f with the in_ready-only source (longest wait for in_ready %0d cycles)",
                   rate, ready_only_rate, west_stall_longest));
    check_end_registers();
  endtask

  // PLAIN TRAFFIC
  task automatic test_traffic(string name, bit west_watch, logic [3:0] tables);
    int first;
    int source;
    int set_bodies;
    int counted;

    use_set(name);
    power_up(1);
    open_lanes(tables);
    set_all_policies(0, 100);
    if (west_watch) begin
      west_stall_limit = 2000;
    end
    start_trace();
    send_set(0, 0, 0, 1);
    drain();
    print_bodies();
    note($sformatf("longest wait of the west stream: %0d cycles", west_stall_longest));
    check_end_registers();

    // Byte counts of single bodies, read before their lane takes the next one: the gzip bodies of
    // several members in blocks, whose counts run on across members, and every bad body of corrupt
    set_bodies = body_count;
    counted = 0;
    for (int body = 0; body < set_bodies; body++) begin
      if ((name == "blocks" && name_has(body_name[body], "members")) || (name == "corrupt" && body_code[body] != 0)) begin
        first = dispatch_count;
        send_set(1, 8'hC0, 0, 0, body, 1);
        drain(20000);
        if (dispatch_count == first + 1 && ended[first]) begin
          check_counts(dispatch_lane[first], first);
          counted++;
        end else begin
          miss($sformatf("%s sent alone did not end, so its byte counts were not read", body_name[body]));
        end
      end
    end
    note($sformatf("IN_BYTES and OUT_BYTES read after %0d single bodies", counted));

    // The deepest code set cut at eight points, each inside its compressed data
    if (name == "blocks") begin
      source = body_named(4246, 6167);
      if (source < 0) begin
        miss("blocks has no body of 4,246 input and 6,167 output bytes (deepest-codes)");
      end else begin
        first = body_count;
        for (int cut = 1; cut <= 8; cut++) begin
          add_cut_body(source, body_in_bytes[source] * cut / 9 + 3 * cut, 8'(8'hE0 + cut));
        end
        send_set(1, 0, 0, 0, first, 8);
        drain();
        check_end_registers();
      end
    end

    // Fixed blocks of one literal and a length code that end right after distance code 30 or 31,
    // one bit short of any extra bits. The reference model gives code 4 after the literal.
    if (name == "corrupt") begin
      first = body_count;
      add_body(8'hF0, 2'd0, 128'h3E044B, 3, '{8'h61}, 2, 4);
      add_body(8'hF1, 2'd0, 128'h7E044B, 3, '{8'h61}, 2, 4);
      send_set(1, 0, 0, 0, first, 2);
      drain();
      check_end_registers();
      crafted_bodies();

      // Bad bodies whose failing step is the first, second and third after their start, then a good
      // one
      begin_held(body_called("r6-reserved-type"));
      begin_held(body_called("hlit-287"));
      begin_held(body_called("hdist-31"));
      begin_held(-1);
    end

    // The gzip header waits for XLEN and for FHCRC, and a gzip and a zlib body for their empty last
    // beats
    if (name == "blocks") begin
      late_bytes("gzip-optional-fields", '{10, 50}, 8'hE9);
      late_bytes("zlib-window-1k", '{}, 8'hEA);
    end
  endtask

  // One-beat bodies with the model's counts: one that ends inside HLIT, HDIST and HCLEN, one that
  // ends inside the code-length code, and a literal-only block whose last fifteen code lengths are
  // zero (HDIST 30 with no distance code). Each is sent alone and its counts are read.
  task automatic crafted_bodies();
    logic [7:0] none [$];
    int first;
    int dispatch;

    first = body_count;
    add_body(8'hF2, 2'd0, 128'h05, 1, none, 2, 8, 1, 0);
    add_body(8'hF3, 2'd0, 128'h01E005, 3, none, 2, 8, 3, 0);
    add_body(8'hF4, 2'd0, 128'h404E13FF5690000000000081DD05, 14, '{8'h61, 8'h61, 8'h61, 8'h61, 8'h61}, 1, 0, 14,
             5);
    for (int body = first; body < body_count; body++) begin
      dispatch = dispatch_count;
      send_set(1, 0, 0, 0, body, 1);
      drain();
      if (dispatch_count == dispatch + 1 && ended[dispatch]) begin
        check_counts(dispatch_lane[dispatch], dispatch);
      end else begin
        miss($sformatf("tag %02h sent alone did not end", body_tag[body]));
      end
    end
  endtask

  // BODIES THAT BEGIN UNDER BACKPRESSURE
  // Every body opens on lane 0 while channel 0 returns no credit. The first body has 32 data beats,
  // more than the lane's 16 credits and the 8 east credits let out, so its terminal beat stays in the
  // lane and keeps one of the lane's two body records. An empty body takes the other, and two more
  // empty bodies then fill the token FIFO behind the BEGIN that waits for a record. The last body
  // starts behind them, so the lane decoder holds after its first two steps. Its counts are read
  // after the credit is released. With no body given, an empty stored zlib body goes last.
  task automatic begin_held(int last_body);
    logic [7:0] none [$];
    logic [7:0] bytes [$];
    int lines [$];
    int first;
    int dispatch;
    int unsigned start;

    first = body_count;
    for (int index = 0; index < 64; index++) begin
      bytes.push_back(8'h61);
    end
    add_body(8'hF5, 2'd0, 128'h000010A44B, 5, bytes, 1, 0, 5, 64);
    add_body(8'hF6, 2'd0, 128'hFFFF000001, 5, none, 1, 0, 5, 0);
    if (last_body < 0) begin
      last_body = body_count;
      add_body(8'hF7, 2'd1, 128'h01000000FFFF0000010178, 11, none, 1, 0, 11, 0);
    end
    lines.push_back(u_source.beat_line_of(first, 0));
    for (int copy = 0; copy < 3; copy++) begin
      lines.push_back(u_source.beat_line_of(first + 1, 0));
    end
    for (int line = 0; line < beat_count; line++) begin
      if (beat_body[line] == last_body) begin
        lines.push_back(line);
      end
    end

    write_hold(4'hE);
    set_policy(0, 2, 0);
    dispatch = dispatch_count;
    u_source.start_lines(lines, 0);
    start = cycle;
    while (!u_source.finished && cycle - start < 5000) begin
      cycles(1);
    end
    cycles(400);
    if (dispatch_count != dispatch + 5 || ended[dispatch]) begin
      miss($sformatf("%0d of 5 bodies opened before channel 0 returned a credit, the first %s", dispatch_count - dispatch,
                     ended[dispatch] ? "ended" : "open"));
    end
    u_ahb.read_check(CREDITS, 32'h0, "CREDITS of channel 0 while it returns none", 32'hF);
    u_ahb.read_check(STATUS, 32'h1, "STATUS with lane 0 waiting for credit", 32'h1);
    set_policy(0, 0, 100);
    start = cycle;
    drain();
    note($sformatf("tag %02h began on lane 0 behind a body held for credit, which drained %0d cycles after the release",
                   body_tag[last_body], cycle - start));
    if (dispatch_count == dispatch + 5 && ended[dispatch + 4]) begin
      check_counts(0, dispatch + 4);
    end
    write_hold(4'h0);
  endtask

  // LATE BYTES
  // A copy of a named body, sent alone in beats that end at the given offsets and with an empty
  // last beat. The source pauses before each of those beats until the lane has used what it has.
  // The lane may keep its last bytes until the body ends, but it must not end the body before its
  // last beat.
  task automatic late_bytes(string name, int cuts [$], logic [7:0] tag);
    int source;
    int body;
    int dispatch;
    int starts [$];
    int sent;
    int unsigned start;
    int unsigned still;

    source = body_called(name);
    if (source < 0) begin
      miss($sformatf("the set has no body named %s", name));
      return;
    end
    body = body_count;
    add_rebeat_body(source, tag, cuts, 1, starts);
    dispatch = dispatch_count;
    send_set(1, 0, 0, 0, body, 1);
    foreach (starts[index]) begin
      u_source.pause_at = starts[index];
      start = cycle;
      while (u_source.position != starts[index] && cycle - start < 5000) begin
        cycles(1);
      end
      cycles(200);
    end
    start = cycle;
    still = cycle;
    sent = out_bytes[dispatch];
    while (cycle - still < 100 && cycle - start < 20000) begin
      cycles(1);
      if (out_bytes[dispatch] != sent) begin
        sent = out_bytes[dispatch];
        still = cycle;
      end
    end
    if (dispatch_count != dispatch + 1 || ended[dispatch]) begin
      miss($sformatf("%s ended before its empty last beat was sent", name));
    end
    note($sformatf("%s: %0d of %0d bytes out while its empty last beat waits", name, out_bytes[dispatch],
                   body_bytes[body]));
    u_source.pause_at = -1;
    drain();
    if (dispatch_count == dispatch + 1 && ended[dispatch]) begin
      check_counts(dispatch_lane[dispatch], dispatch);
    end
  endtask

  // AUTOMATA
  // After power-up every lane is held. The set is offered before any table is loaded, waits on
  // the west port while all four automata are loaded, and then runs on those tables.
  task automatic test_automata();
    int taken;
    bit loaded;

    use_set("automata");
    power_up(1);
    u_ahb.read_check(HOLD, 32'hF, "HOLD after power-up");
    set_all_policies(0, 100);
    start_trace();
    send_set(0, 0, 0, 1);
    cycles(100);
    taken = u_source.accepted;
    note($sformatf("%0d beats taken with every lane held, in_ready %b after 100 cycles", taken, in_ready));
    if (in_ready) begin
      miss("in_ready high 100 cycles after a first beat was offered with every lane held");
    end
    loaded = 0;
    fork
      begin
        load_tables(4'hF);
        loaded = 1;
      end
      begin
        while (!loaded) begin
          @(negedge clk);
          if (in_open) begin
            miss("in_open high with every lane held");
          end
          if (eg_valid != 4'd0) begin
            miss($sformatf("eg_valid %b before any lane was released", eg_valid));
          end
          if (u_source.accepted != taken) begin
            miss($sformatf("beat %0d taken with every lane held", u_source.accepted));
            taken = u_source.accepted;
          end
        end
      end
    join
    u_ahb.read_check(STATUS, 32'h0, "STATUS with a body waiting for a lane");
    u_ahb.read_check(HOLD, 32'hF, "HOLD after the table load");
    write_hold(4'h0);
    drain();
    print_bodies();
    check_end_registers();

    hold_stall();

    // The rule tables use few states, entries and flag bits, so the set runs again on random tables.
    load_random_tables(4'hF, 32'h7ab1_e5ed);
    send_set(0, 8'h80, 0, 1);
    drain();
    check_end_registers();

    reload_wait();
  endtask

  // HELD LANES
  // Four bodies open on lanes 0 to 3, the lanes are held, and the first body ends while a fifth
  // body is next. The paced source must finish the open bodies and open the fifth only where a
  // lane is free and released. The in_ready-only source offers the fifth body's first beat at
  // once, which stalls the stream until the lanes are released.
  function automatic void limit_bodies(int first_body, int left [5]);
    for (int index = 0; index < 5; index++) begin
      u_source.body_limit[first_body + index] = u_source.body_beats[first_body + index] - left[index];
    end
  endfunction

  task automatic wait_source_idle(string label);
    int unsigned start;
    start = cycle;
    while (!u_source.paced_idle() && cycle - start < 20000) begin
      cycles(1);
    end
    if (!u_source.paced_idle()) begin
      miss($sformatf("%s: the paced source did not reach its limits within 20,000 cycles", label));
    end
    cycles(30);
  endtask

  task automatic wait_ended(int dispatch, string label);
    int unsigned start;
    start = cycle;
    while (!ended[dispatch] && cycle - start < 30000) begin
      cycles(1);
    end
    if (!ended[dispatch]) begin
      miss($sformatf("%s: tag %02h did not end within 30,000 cycles", label, dispatch_tag[dispatch]));
    end
  endtask

  task automatic hold_stall();
    localparam int FIRST = 4;
    int opened;
    int fifth;
    int taken;
    int lines [$];
    int unsigned start;
    int unsigned stalled;

    fifth = FIRST + 4;

    // paced, all four lanes held: the fifth body opens only after a release
    paced_watch = 1;
    opened = dispatch_count;
    u_source.start_paced(8'h40, 0, 0, FIRST, 5);
    limit_bodies(FIRST, '{1, 4, 4, 4, u_source.body_beats[fifth]});
    wait_source_idle("four lanes held");
    u_ahb.read_check(STATUS, 32'hF0, "STATUS with four bodies open", 32'hF0);
    write_hold(4'hF);
    limit_bodies(FIRST, '{0, 0, 0, 0, 0});
    for (int dispatch = opened; dispatch < opened + 4; dispatch++) begin
      wait_ended(dispatch, "four lanes held");
    end
    cycles(200);
    if (u_source.body_sent[fifth] != 0) begin
      miss("a body opened while every lane was held");
    end
    u_ahb.read_check(STATUS, 32'h0, "STATUS with every lane held and idle");
    write_hold(4'hB);
    drain();
    if (dispatch_count != opened + 5 || dispatch_lane[opened + 4] != 2) begin
      miss($sformatf("the fifth body opened on lane %0d after lane 2 alone was released",
                     dispatch_count == opened + 5 ? dispatch_lane[opened + 4] : -1));
    end

    // paced, lanes 0 to 2 held: the fifth body waits until lane 3 frees
    write_hold(4'h0);
    opened = dispatch_count;
    u_source.start_paced(8'h50, 0, 0, FIRST, 5);
    limit_bodies(FIRST, '{1, 4, 4, 4, u_source.body_beats[fifth]});
    wait_source_idle("three lanes held");
    write_hold(4'h7);
    limit_bodies(FIRST, '{0, 0, 0, 1, 0});
    for (int dispatch = opened; dispatch < opened + 3; dispatch++) begin
      wait_ended(dispatch, "three lanes held");
    end
    cycles(200);
    if (u_source.body_sent[fifth] != 0) begin
      miss("a body opened on a held lane while lane 3 was still open");
    end
    limit_bodies(FIRST, '{0, 0, 0, 0, 0});
    drain();
    if (dispatch_count != opened + 5 || dispatch_lane[opened + 4] != 3) begin
      miss($sformatf("the fifth body opened on lane %0d, lane 3 being the only free lane released",
                     dispatch_count == opened + 5 ? dispatch_lane[opened + 4] : -1));
    end
    write_hold(4'h0);
    note($sformatf("paced source with held lanes: %0d cycles with a body waiting for in_open", u_source.open_wait_cycles));

    // in_ready-only: the first beat of the fifth body right after the first body's last beat
    paced_watch = 0;
    opened = dispatch_count;
    u_source.start_paced(8'h60, 0, 0, FIRST, 5);
    limit_bodies(FIRST, '{1, 4, 4, 4, u_source.body_beats[fifth]});
    wait_source_idle("in_ready-only source");
    write_hold(4'hF);
    lines.push_back(u_source.beat_line_of(FIRST, u_source.body_beats[FIRST] - 1));
    lines.push_back(u_source.beat_line_of(fifth, 0));
    for (int beat = 4; beat >= 1; beat--) begin
      for (int body = FIRST + 1; body < fifth; body++) begin
        lines.push_back(u_source.beat_line_of(body, u_source.body_beats[body] - beat));
      end
    end
    for (int beat = 1; beat < u_source.body_beats[fifth]; beat++) begin
      lines.push_back(u_source.beat_line_of(fifth, beat));
    end
    u_source.start_lines(lines, 8'h60);
    start = cycle;
    taken = u_source.accepted;
    stalled = cycle;
    while (cycle - stalled < 2000 && cycle - start < 20000) begin
      cycles(1);
      if (u_source.accepted != taken || in_ready) begin
        taken = u_source.accepted;
        stalled = cycle;
      end
    end
    if (cycle - stalled >= 2000) begin
      note($sformatf("in_ready-only source: the west stream took no beat for 2,000 cycles with HOLD 0xF, %0d of %0d beats sent, the fifth body's first beat waiting",
                     u_source.position, u_source.order_count));
    end else begin
      note($sformatf("in_ready-only source: the west stream did not stall with HOLD 0xF (%0d of %0d beats sent)",
                     u_source.position, u_source.order_count));
    end
    write_hold(4'h0);
    start = cycle;
    drain();
    note($sformatf("in_ready-only source: the stream finished %0d cycles after the release", cycle - start));
  endtask

  // RELOAD WAIT WHILE A FIRST BEAT WAITS IN THE INGRESS BUFFER
  // STATUS[l] is set from the cycle a body's first beat is taken for lane l until its terminal beat has
  // left the east register, so the reload procedure's wait on STATUS cannot end while a body that has
  // been given to the lane still waits in front of it. Body A fills lane 0 (a dynamic block of one
  // literal and 400 copies of 258 bytes at distance 1, then a stored block of 20,000 bytes). Once
  // in_room[0] has stayed low, the source breaks the pacing rule once: A's next beat is offered, taken
  // and waits at the head of the ingress buffer. Body B's first beat (a fixed block of one literal and
  // two copies of 258 bytes) is then taken while in_open shows lane 1, and waits behind it; B's other
  // beats are held back. 40 cycles later software reloads automaton 1: HOLD 0x2, then STATUS polled
  // until lane 1 is not busy, which may happen only after B's terminal beat has left. The rest of A and
  // B is released 400 cycles into the wait. The commit after the wait is answered OKAY, and B's flags
  // are those of the old table: the bench's model of the table changes only after B has ended.
  function automatic void put_bits(ref logic [7:0] bytes [$], ref int count, input int unsigned value,
                                   input int width);
    logic [7:0] last;
    for (int index = 0; index < width; index++) begin
      if (count % 8 == 0) begin
        bytes.push_back(8'h00);
      end
      last = bytes[bytes.size() - 1];
      last[count % 8] = value[index];
      bytes[bytes.size() - 1] = last;
      count++;
    end
  endfunction

  // A Huffman code goes out from its most significant bit
  function automatic void put_code(ref logic [7:0] bytes [$], ref int count, input int unsigned code,
                                   input int length);
    for (int index = length - 1; index >= 0; index--) begin
      put_bits(bytes, count, code >> index, 1);
    end
  endfunction

  function automatic void reload_bodies(ref logic [7:0] a_data [$], ref logic [7:0] a_out [$],
                                        ref logic [7:0] b_data [$], ref logic [7:0] b_out [$]);
    int order [19];
    int lengths [19];
    int count;
    int unsigned random_state;
    logic [7:0] value;

    // A: dynamic block, not final. Literal 'a' and end-of-block have codes of 2 bits (10, 11), length
    // symbol 285 (258 bytes, no extra bits) the 1-bit code 0, and the one distance code (distance 1)
    // has length 1.
    order = '{16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15};
    lengths = '{default: 0};
    lengths[18] = 1;                    // code-length code 0
    lengths[1] = 2;                     // 10
    lengths[2] = 2;                     // 11
    count = 0;
    put_bits(a_data, count, 0, 1);
    put_bits(a_data, count, 2, 2);
    put_bits(a_data, count, 286 - 257, 5);
    put_bits(a_data, count, 1 - 1, 5);
    put_bits(a_data, count, 18 - 4, 4);
    for (int index = 0; index < 18; index++) begin
      put_bits(a_data, count, lengths[order[index]], 3);
    end
    put_code(a_data, count, 0, 1);      // 97 zeros
    put_bits(a_data, count, 97 - 11, 7);
    put_code(a_data, count, 3, 2);      // 'a': 2
    put_code(a_data, count, 0, 1);      // 138 + 20 zeros
    put_bits(a_data, count, 138 - 11, 7);
    put_code(a_data, count, 0, 1);
    put_bits(a_data, count, 20 - 11, 7);
    put_code(a_data, count, 3, 2);      // end-of-block: 2
    put_code(a_data, count, 0, 1);      // 28 zeros
    put_bits(a_data, count, 28 - 11, 7);
    put_code(a_data, count, 2, 2);      // 285: 1
    put_code(a_data, count, 2, 2);      // distance code 0: 1
    put_code(a_data, count, 2, 2);      // 'a'
    a_out.push_back(8'h61);
    for (int copy = 0; copy < 400; copy++) begin
      put_code(a_data, count, 0, 1);    // 258 bytes
      put_code(a_data, count, 0, 1);    // distance 1
      for (int index = 0; index < 258; index++) begin
        a_out.push_back(8'h61);
      end
    end
    put_code(a_data, count, 3, 2);      // end-of-block

    // A: final stored block of 20,000 bytes
    put_bits(a_data, count, 1, 1);
    put_bits(a_data, count, 0, 2);
    count = 8 * a_data.size();
    a_data.push_back(8'h20);            // LEN 20,000 = 0x4E20
    a_data.push_back(8'h4E);
    a_data.push_back(8'hDF);
    a_data.push_back(8'hB1);
    random_state = 32'h5a0d_17e5;
    for (int index = 0; index < 20000; index++) begin
      value = 8'(next_random(random_state));
      a_data.push_back(value);
      a_out.push_back(value);
    end

    // B: final fixed block, 'b' (8 bits 0x92) and two copies of 258 bytes (0xC5, distance code 0)
    count = 0;
    put_bits(b_data, count, 1, 1);
    put_bits(b_data, count, 1, 2);
    put_code(b_data, count, 8'h92, 8);
    b_out.push_back(8'h62);
    for (int copy = 0; copy < 2; copy++) begin
      put_code(b_data, count, 8'hC5, 8);
      put_code(b_data, count, 0, 5);
      for (int index = 0; index < 258; index++) begin
        b_out.push_back(8'h62);
      end
    end
    put_code(b_data, count, 0, 7);
  endfunction

  task automatic reload_wait();
    localparam int WAIT_LIMIT = 150000;
    logic [7:0] a_data [$];
    logic [7:0] a_out [$];
    logic [7:0] b_data [$];
    logic [7:0] b_out [$];
    logic [127:0] saved [2];
    logic [127:0] changed [2];
    logic [31:0] value;
    logic [31:0] first_value;
    int a;
    int b;
    int opened;
    int low;
    int reads;
    int a_sent;
    bit released;
    bit b_done_at_commit;
    int unsigned start;
    int unsigned taken_cycle;
    int unsigned wait_start;

    reload_bodies(a_data, a_out, b_data, b_out);
    a = body_count;
    add_long_body(8'hD0, 2'd0, a_data, 16, a_out, 1, 0, 2);
    body_name[a] = "reload-fill-lane-0";
    b = body_count;
    add_long_body(8'hD1, 2'd0, b_data, 2, b_out, 1, 0, 1);
    body_name[b] = "reload-waits-behind";
    note($sformatf("reload wait: A %0d bytes in %0d beats (%0d out), B %0d bytes in %0d beats (%0d out)",
                   a_data.size(), (a_data.size() + 15) / 16, a_out.size(), b_data.size(), (b_data.size() + 1) / 2,
                   b_out.size()));

    // 1: A alone, paced, until lane 0 is full and in_room[0] stays low
    paced_watch = 0;
    set_all_policies(0, 100);
    opened = dispatch_count;
    u_source.start_paced(0, 0, 0, a, 2);
    u_source.body_limit[b] = 0;
    start = cycle;
    low = 0;
    while (low < 200 && cycle - start < 20000) begin
      @(negedge clk);
      low = in_room[0] ? 0 : low + 1;
    end
    a_sent = u_source.body_sent[a];
    if (low < 200 || dispatch_count != opened + 1 || dispatch_lane[opened] != 0) begin
      miss($sformatf("reload wait: A did not fill lane 0 (in_room[0] low for %0d cycles, %0d bodies opened, %0d of %0d beats of A sent)",
                     low, dispatch_count - opened, a_sent, u_source.body_beats[a]));
    end

    // 2: one more beat of A, offered while in_room[0] is low
    u_source.body_limit[a] = a_sent + 1;
    u_source.force_body = a;
    start = cycle;
    while (u_source.force_body >= 0 && cycle - start < 200) begin
      cycles(1);
    end
    if (u_source.force_body >= 0) begin
      miss("reload wait: A's beat offered with in_room[0] low was not taken within 200 cycles");
    end else if (u_source.forced_room[0]) begin
      miss("reload wait: in_room[0] was high when A's extra beat was offered");
    end

    // 3: B's first beat, taken while in_open shows lane 1
    u_source.body_limit[b] = 1;
    start = cycle;
    while (dispatch_count != opened + 2 && cycle - start < 2000) begin
      cycles(1);
    end
    if (dispatch_count != opened + 2) begin
      miss("reload wait: in_open did not show a lane for B's first beat within 2,000 cycles");
      u_source.body_limit[a] = u_source.body_beats[a];
      u_source.body_limit[b] = u_source.body_beats[b];
      drain();
      return;
    end
    taken_cycle = dispatch_cycle[opened + 1];
    if (dispatch_lane[opened + 1] != 1) begin
      miss($sformatf("reload wait: B's first beat opened on lane %0d, not lane 1", dispatch_lane[opened + 1]));
    end
    note($sformatf("reload wait: A sent %0d of %0d beats before in_room[0] stayed low, its extra beat then taken; B's first beat taken in cycle %0d",
                   a_sent, u_source.body_beats[a], taken_cycle));

    // 4: 40 cycles later, HOLD 0x2 and the wait for STATUS[1] to fall
    cycles(40);
    write_hold(4'h2);
    wait_start = cycle;
    released = 0;
    reads = 0;
    forever begin
      if (!released && cycle - wait_start >= 400) begin
        u_source.body_limit[a] = u_source.body_beats[a];
        u_source.body_limit[b] = u_source.body_beats[b];
        released = 1;
      end
      u_ahb.read(STATUS, value);
      if (reads == 0) begin
        first_value = value;
      end
      reads++;
      if (!value[1]) begin
        break;
      end
      if (cycle - wait_start > WAIT_LIMIT) begin
        miss($sformatf("reload wait: STATUS still shows lane 1 busy %0d cycles into the wait (%0d reads, tag D1 %s)",
                       WAIT_LIMIT, reads, ended[opened + 1] ? "ended" : "not ended"));
        break;
      end
    end
    if (!value[1] && !ended[opened + 1]) begin
      miss($sformatf("reload wait: STATUS read %08h, lane 1 not busy, %0d cycles after B's first beat was taken (read %0d of the wait, the first %08h); B's terminal beat has not left the east register (%0d of %0d bytes out)",
                     value, cycle - taken_cycle, reads, first_value, out_bytes[opened + 1], b_out.size()));
    end else if (!value[1]) begin
      note($sformatf("reload wait: STATUS showed lane 1 busy in %0d reads (the first %08h) and read %08h after B's terminal beat left in cycle %0d, %0d cycles after its first beat was taken",
                     reads - 1, first_value, value, end_cycle[opened + 1], end_cycle[opened + 1] - taken_cycle));
    end
    note($sformatf("reload wait: STATUS[7:4] read %h at the first read, B's first beat %s", first_value[7:4],
                   first_value[5] ? "at the dispatcher" : "still in the ingress buffer"));

    // The reload: automaton 1's rows of state 0 with every flag inverted, committed after the wait
    b_done_at_commit = ended[opened + 1];
    for (int target = 0; target < 2; target++) begin
      saved[target] = row_word[1][target][0];
      changed[target] = saved[target] ^ {8{16'hFF00}};
      for (int word = 0; word < 4; word++) begin
        u_ahb.write(scan_register(STAGE0 + 8'(4 * word)), changed[target][32 * word +: 32]);
      end
      stage_model = changed[target];
      u_ahb.write(scan_register(COMMIT), {18'h0, 2'd1, 1'b0, 3'(3 + target), 8'h00});
    end
    write_hold(4'h0);
    if (!released) begin
      u_source.body_limit[a] = u_source.body_beats[a];
      u_source.body_limit[b] = u_source.body_beats[b];
    end
    drain();

    // B's flags were compared with the old table while it ran; the new one holds from here on
    row_word[1][0][0] = changed[0];
    row_word[1][1][0] = changed[1];
    table_pristine[1] = 0;
    if (dispatch_count == opened + 2 && ended[opened] && ended[opened + 1]) begin
      check_counts(0, opened);
      check_counts(1, opened + 1);
    end else begin
      miss("reload wait: A or B did not end");
    end
    if (b_done_at_commit) begin
      note("reload wait: the commit to automaton 1 came after B's terminal beat");
    end else begin
      note("reload wait: the commit to automaton 1 came before B's terminal beat");
    end
    check_end_registers();
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    logic [31:0] value;
    int sent;
    int unsigned start;

    use_set("automata");
    power_up(1);
    open_lanes(4'h4);
    set_policy(0, 1, 50);
    set_policy(1, 1, 85);
    set_policy(2, 2, 0);
    set_policy(3, 1, 30);
    start_trace();
    paced_watch = 1;
    u_source.start_paced(0, 25, 0);

    // channel 2 spends its eight credits and then stops
    start = cycle;
    while (sink_buffered(2) < 8 && cycle - start < 30000) begin
      cycles(1);
    end
    if (sink_buffered(2) < 8) begin
      miss("channel 2 never used its eight credits");
    end
    cycles(600);
    u_ahb.read_check(CREDITS, 32'h0, "CREDITS with channel 2 withheld", 32'h0F00);
    sent = u_source.position;
    start = cycle;
    cycles(1500);
    note($sformatf("with channel 2 withheld for 1,500 cycles the paced source sent %0d beats, channels 0, 1 and 3 %0d bytes",
                   u_source.position - sent, trace_sum(0, start, cycle) + trace_sum(1, start, cycle)
                   + trace_sum(3, start, cycle)));

    // lane 2 has spent its internal credits on the beats held in the egress FIFO and waits
    u_ahb.read(lane_register(2, CREDIT_WAIT), value);
    note($sformatf("lane 2 CREDIT_WAIT %0d with channel 2 withheld", value));
    if (value == 0) begin
      miss("lane 2 never waited for internal credit while channel 2 was withheld");
    end
    u_ahb.read_check(STATUS, 32'h4, "STATUS with channel 2 withheld", 32'h4);
    set_policy(2, 1, 60);

    drain(400000);
    set_all_policies(0, 100);
    cycles(40);
    print_bodies();
    check_end_registers();
  endtask

  // LATE CREDITS
  // Each channel's downstream returns one credit every few cycles, so the counter runs empty and
  // every later credit meets a beat that waits for it. Channel 0 then takes single credits with
  // its counter empty, and each one's latency to the beat it paid for is printed.
  task automatic test_credits();
    int gaps [CHANNELS];
    int body;
    int dispatch;
    int latency;
    int unsigned start;

    use_set("small");
    power_up(1);
    open_lanes(4'h0);
    gaps = '{2, 3, 5, 9};
    for (int channel = 0; channel < CHANNELS; channel++) begin
      set_credit_gap(channel, gaps[channel]);
    end
    start_trace();
    send_set(0, 0, 0, 1);
    drain();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      note($sformatf("channel %0d, a credit every %0d cycles: %0d cycles from a credit to the beat it paid for, at the least",
                     channel, gaps[channel], sink_tightest_credit(channel)));
    end
    set_all_policies(0, 100);
    cycles(40);
    check_end_registers();

    // single credits on channel 0
    set_policy(0, 2, 0);
    body = longest_body();
    dispatch = dispatch_count;
    send_set(1, 8'h80, 0, 0, body, 1);
    start = cycle;
    while (sink_buffered(0) < 8 && cycle - start < 20000) begin
      cycles(1);
    end
    cycles(60);
    u_ahb.read_check(CREDITS, 32'h0, "CREDITS of channel 0 before single credits", 32'hF);
    for (int probe = 0; probe < 6; probe++) begin
      give_credits(0, 1);
      cycles(12);
      latency = sink_last_latency(0);
      note($sformatf("single credit %0d on channel 0: the beat it paid for came %0d cycles later", probe, latency));
    end
    set_policy(0, 0, 100);
    drain();
    if (dispatch_count != dispatch + 1 || dispatch_lane[dispatch] != 0) begin
      miss("the body for single credits did not run on lane 0");
    end
    check_end_registers();
  endtask

  // IRQ_STATUS is set at the second clk edge after the one that puts the terminal beat on the east
  // port. Times are whole picoseconds, hence the margin of one.
  task automatic check_irq_delay(string label);
    realtime set_time;
    realtime delay;
    set_time = u_sink0.first_terminal_time + 2.0 * period_ns;
    delay = u_ahb.irq_rise_time - set_time;
    note($sformatf("%s: irq rose %0.3f ns (%0.3f hclk cycles) after IRQ_STATUS was set", label, delay,
                   delay / hclk_period));
    if (u_sink0.first_terminal_time == 0 || u_ahb.irq_rise_time == 0 || delay < 2.0 * hclk_period - 0.001
        || delay > 3.0 * hclk_period + 0.001) begin
      miss($sformatf("%s: irq rose at %0.3f ns, %0.3f hclk cycles after IRQ_STATUS was set at %0.3f ns", label,
                     u_ahb.irq_rise_time, delay / hclk_period, set_time));
    end
  endtask

  // AHB
  task automatic test_ahb();
    logic [31:0] value;
    logic [11:0] read_only [$];
    logic [31:0] read_only_value [$];
    logic [11:0] unmapped [$];
    logic [127:0] saved_row;
    logic [127:0] new_row;
    int ids [$];
    int id;
    int body;
    int changed;
    int unsigned start;
    int unsigned random_state;
    logic [7:0] none [$];

    use_set("small");
    power_up(0);

    // hclk registers while the core is in reset
    u_ahb.read_check(ID, ID_VALUE, "ID");
    u_ahb.read_check(SCRATCH, 32'h0, "SCRATCH");
    u_ahb.read_check(BRIDGE, 32'h1, "BRIDGE in reset", 32'h1);
    u_ahb.write(SCRATCH, 32'h1357_9BDF);
    u_ahb.read_check(SCRATCH, 32'h1357_9BDF, "SCRATCH");
    u_ahb.write(HOLD, 32'h0, ERROR);
    u_ahb.read(HOLD, value, ERROR);
    u_ahb.read(STATUS, value, ERROR);
    u_ahb.read(lane_register(2, LANE_INFO), value, ERROR);
    u_ahb.read(scan_register(SCAN_STATUS), value, ERROR);
    u_ahb.write(scan_register(COMMIT), 32'h0, ERROR);

    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
    check_reset_values();
    u_ahb.read_check(SCRATCH, 32'h1357_9BDF, "SCRATCH after the core reset");

    // read-write registers
    for (int pattern = 0; pattern < 4; pattern++) begin
      value = pattern == 0 ? 32'hFFFF_FFFF : pattern == 1 ? 32'hA5A5_A5A5 : pattern == 2 ? 32'h5A5A_5A5A : 32'h0;
      u_ahb.write(SCRATCH, value);
      u_ahb.read_check(SCRATCH, value, "SCRATCH");
      u_ahb.write(scan_register(STAGE0 + 8'(4 * pattern)), value ^ 32'h0F0F_0F0F);
    end
    for (int word = 0; word < 4; word++) begin
      value = (word == 0 ? 32'hFFFF_FFFF : word == 1 ? 32'hA5A5_A5A5 : word == 2 ? 32'h5A5A_5A5A : 32'h0)
              ^ 32'h0F0F_0F0F;
      u_ahb.read_check(scan_register(STAGE0 + 8'(4 * word)), value, $sformatf("STAGE%0d", word));
      stage_model[32 * word +: 32] = value;
    end
    u_ahb.write(HOLD, 32'h5);
    u_ahb.read_check(HOLD, 32'h5, "HOLD", 32'hF);
    u_ahb.write(HOLD, 32'hA);
    u_ahb.read_check(HOLD, 32'hA, "HOLD", 32'hF);
    u_ahb.write(HOLD, 32'h0);
    u_ahb.write(IRQ_ENABLE, 32'hA5);
    u_ahb.read_check(IRQ_ENABLE, 32'hA5, "IRQ_ENABLE", 32'hFF);
    u_ahb.write(IRQ_ENABLE, 32'h0);

    // write-only registers read zero
    u_ahb.read_check(scan_register(COMMIT), 32'h0, "COMMIT");
    for (int lane = 0; lane < CHANNELS; lane++) begin
      u_ahb.read_check(lane_register(lane, LANE_CTRL), 32'h0, $sformatf("lane %0d LANE_CTRL", lane));
    end

    // read-only registers refuse writes and keep their value
    read_only = '{ID, BRIDGE, STATUS, CREDITS, DROPPED, scan_register(SCAN_STATUS)};
    read_only_value = '{ID_VALUE, 32'h0, 32'h0, 32'h8888, 32'h0, 32'h0};
    for (int channel = 0; channel < CHANNELS; channel++) begin
      read_only.push_back(scan_register(MATCH_COUNT0 + 8'(4 * channel)));
      read_only_value.push_back(32'h0);
    end
    for (int lane = 0; lane < CHANNELS; lane++) begin
      read_only.push_back(lane_register(lane, LANE_INFO));
      read_only_value.push_back({16'h0001, 8'(dse_pkg::LANE_CREDITS), 8'(dse_pkg::ROB_DEPTH)});
      for (int offset = 8; offset <= 8'h24; offset += 4) begin
        if (lane == 0 || lane == 3 || offset == 8 + 4 * lane) begin
          read_only.push_back(lane_register(lane, 8'(offset)));
          read_only_value.push_back(32'h0);
        end
      end
    end
    foreach (read_only[index]) begin
      u_ahb.write(read_only[index], 32'hFFFF_FFFF, ERROR);
      u_ahb.read_check(read_only[index], read_only_value[index], "read-only register after a write");
    end

    // unmapped addresses
    unmapped = '{12'h00C, 12'h010, 12'h0FC, 12'h118, 12'h11C, 12'h1FC, 12'h200, 12'h3FC, 12'h428, 12'h4FC,
                 12'h528, 12'h6FC, 12'h7A8, 12'h7FC, 12'h828, 12'h8FC, 12'h900, 12'hC00, 12'hFFC};
    foreach (unmapped[index]) begin
      u_ahb.read(unmapped[index], value, ERROR);
      u_ahb.write(unmapped[index], 32'hFFFF_FFFF, ERROR);
    end

    // sizes other than 32 bits, and unaligned addresses
    u_ahb.write(SCRATCH, 32'h2468_ACE0);
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        ids.push_back(u_ahb.post(AHB_TRANSFER, 1, SCRATCH, 32'hDEAD_BEEF, 3'(size), ERROR));
        ids.push_back(u_ahb.post(AHB_TRANSFER, 0, ID, 32'h0, 3'(size), ERROR));
        ids.push_back(u_ahb.post(AHB_TRANSFER, 1, HOLD, 32'hF, 3'(size), ERROR));
        ids.push_back(u_ahb.post(AHB_TRANSFER, 0, lane_register(1, LANE_INFO), 32'h0, 3'(size), ERROR));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      ids.push_back(u_ahb.post(AHB_TRANSFER, 1, SCRATCH + 12'(offset), 32'hDEAD_BEEF, 3'd2, ERROR));
      ids.push_back(u_ahb.post(AHB_TRANSFER, 1, HOLD + 12'(offset), 32'hF, 3'd2, ERROR));
      ids.push_back(u_ahb.post(AHB_TRANSFER, 0, lane_register(3, LANE_INFO) + 12'(offset), 32'h0, 3'd2, ERROR));
    end
    u_ahb.wait_all();
    u_ahb.read_check(SCRATCH, 32'h2468_ACE0, "SCRATCH after refused writes");
    u_ahb.read_check(HOLD, 32'h0, "HOLD after refused writes");

    // transfers that are not taken, and an address phase stretched by another slave
    u_ahb.write(SCRATCH, 32'h1111_2222);
    id = u_ahb.post(AHB_UNSELECTED, 1, SCRATCH, 32'h3333_4444, 3'd2, ANY);
    id = u_ahb.post(AHB_IDLE, 1, SCRATCH, 32'h3333_4444, 3'd2, ANY);
    id = u_ahb.post(AHB_BUSY, 1, SCRATCH, 32'h3333_4444, 3'd2, ANY);
    id = u_ahb.post(AHB_IDLE, 1, HOLD, 32'hF, 3'd2, ANY);
    u_ahb.wait_all();
    u_ahb.read_check(SCRATCH, 32'h1111_2222, "SCRATCH after transfers that were not taken");
    u_ahb.read_check(HOLD, 32'h0, "HOLD after transfers that were not taken");
    u_ahb.post_stalled_write(SCRATCH, 32'h5555_6666, 3);
    u_ahb.post_stalled_write(HOLD, 32'h3, 2);
    u_ahb.wait_all();
    u_ahb.read_check(SCRATCH, 32'h5555_6666, "SCRATCH after a stretched address phase");
    u_ahb.read_check(HOLD, 32'h3, "HOLD after a stretched address phase", 32'hF);

    // back-to-back transfers
    ids.delete();
    ids.push_back(u_ahb.post_write(SCRATCH, 32'h0BAD_F00D));
    ids.push_back(u_ahb.post_read(SCRATCH));
    ids.push_back(u_ahb.post_write(HOLD, 32'hC));
    ids.push_back(u_ahb.post_read(HOLD));
    ids.push_back(u_ahb.post_read(ID));
    ids.push_back(u_ahb.post_write(HOLD, 32'h0));
    ids.push_back(u_ahb.post_read(HOLD));
    ids.push_back(u_ahb.post_read(12'h0FC, ERROR));
    ids.push_back(u_ahb.post_read(SCRATCH));
    u_ahb.wait_all();
    if (u_ahb.response_data(ids[1]) != 32'h0BAD_F00D || u_ahb.response_data(ids[3])[3:0] != 4'hC
        || u_ahb.response_data(ids[4]) != ID_VALUE || u_ahb.response_data(ids[6])[3:0] != 4'h0
        || u_ahb.response_data(ids[8]) != 32'h0BAD_F00D) begin
      miss($sformatf("back-to-back reads gave %08h %08h %08h %08h %08h", u_ahb.response_data(ids[1]),
                     u_ahb.response_data(ids[3]), u_ahb.response_data(ids[4]), u_ahb.response_data(ids[6]),
                     u_ahb.response_data(ids[8])));
    end

    // tables, then commits that must be refused and change nothing
    load_tables(4'h1);
    for (int word = 0; word < 4; word++) begin
      u_ahb.write(scan_register(STAGE0 + 8'(4 * word)), 32'hFFFF_FFFF);
      stage_model[32 * word +: 32] = 32'hFFFF_FFFF;
    end
    u_ahb.write(scan_register(COMMIT), {18'h0, 2'd0, 1'b0, 3'd5, 8'h19}, ERROR);
    u_ahb.write(scan_register(COMMIT), {18'h0, 2'd0, 1'b0, 3'd6, 8'h19}, ERROR);
    u_ahb.write(scan_register(COMMIT), {18'h0, 2'd0, 1'b0, 3'd7, 8'h00}, ERROR);
    u_ahb.write(scan_register(COMMIT), {18'h0, 2'd0, 1'b0, 3'd0, 8'h59}, ERROR);
    u_ahb.write(scan_register(COMMIT), {18'h0, 2'd0, 1'b0, 3'd1, 8'h59}, ERROR);
    u_ahb.write(scan_register(COMMIT), {18'h0, 2'd0, 1'b0, 3'd2, 8'h40}, ERROR);
    u_ahb.write(scan_register(COMMIT), {18'h0, 2'd0, 1'b0, 3'd2, 8'hC0}, ERROR);
    u_ahb.write(scan_register(COMMIT), {18'h0, 2'd0, 1'b0, 3'd1, 8'hFF}, ERROR);
    u_ahb.read_check(scan_register(SCAN_STATUS), 32'h0, "SCAN_STATUS", 32'hF);

    // traffic, with the interrupt of channel 0's terminal beats
    write_hold(4'h0);
    u_ahb.write(IRQ_ENABLE, 32'h10);
    u_sink0.first_terminal_time = 0;
    u_ahb.irq_rise_time = 0;
    set_all_policies(0, 100);
    start_trace();
    send_set(0, 0, 0, 1);
    drain();
    check_irq_delay("the set");
    u_ahb.read_check(IRQ_STATUS, {24'h0, irq_model}, "IRQ_STATUS", 32'hFF);

    // write-one-to-clear
    u_ahb.write(IRQ_ENABLE, 32'hFF);
    u_ahb.write(IRQ_STATUS, 32'h0);
    u_ahb.read_check(IRQ_STATUS, {24'h0, irq_model}, "IRQ_STATUS after writing zero", 32'hFF);
    u_ahb.write(IRQ_STATUS, 32'h0F);
    irq_model &= 8'hF0;
    u_ahb.read_check(IRQ_STATUS, {24'h0, irq_model}, "IRQ_STATUS after clearing [3:0]", 32'hFF);
    hclk_cycles(6);
    if (!irq) begin
      miss("irq low with IRQ_STATUS and IRQ_ENABLE set");
    end
    u_ahb.write(IRQ_STATUS, 32'hF0);
    irq_model = '0;
    u_ahb.read_check(IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing every bit", 32'hFF);
    hclk_cycles(6);
    if (irq) begin
      miss("irq high with IRQ_STATUS clear");
    end

    // irq after empty stored zlib bodies on lane 0. hclk drifts by 0.004 of a cycle per cycle, so
    // random waits of up to 500 clk cycles give each body another phase.
    random_state = 32'h0012_0b0d;
    for (int index = 0; index < 6; index++) begin
      u_sink0.first_terminal_time = 0;
      u_ahb.irq_rise_time = 0;
      add_body(8'hC8 + 8'(index), 2'd1, 128'h01000000FFFF0000010178, 11, none, 1, 0, 11, 0, 1, 3);
      cycles(random_below(random_state, 500));
      send_set(1, 0, 0, 0, body_count - 1, 1);
      drain(20000);
      check_irq_delay($sformatf("single body %0d", index));
      u_ahb.write(IRQ_STATUS, 32'hFF);
      irq_model = '0;
      hclk_cycles(6);
    end
    u_ahb.write(IRQ_ENABLE, 32'h0);
    check_end_registers();

    // counter clear
    u_ahb.write(lane_register(0, LANE_CTRL), 32'h1);
    body_done_model[0] = 0;
    error_done_model[0] = 0;
    clear_block_counts(0);
    u_ahb.read_check(lane_register(0, LANE_CTRL), 32'h0, "LANE_CTRL after a clear");
    u_ahb.read_check(lane_register(0, BODY_COUNT), 32'h0, "BODY_COUNT after a clear");
    u_ahb.read_check(lane_register(0, ERROR_COUNT), 32'h0, "ERROR_COUNT after a clear");
    u_ahb.read_check(lane_register(0, BLOCK_COUNT), 32'h0, "BLOCK_COUNT after a clear");
    u_ahb.read_check(lane_register(0, HEADER_CYCLES), 32'h0, "HEADER_CYCLES after a clear");
    u_ahb.read_check(lane_register(0, CREDIT_WAIT), 32'h0, "CREDIT_WAIT after a clear");
    if (last_dispatch[0] >= 0) begin
      u_ahb.read_check(lane_register(0, OUT_BYTES), out_bytes[last_dispatch[0]], "OUT_BYTES after a clear");
    end

    // beats whose tag no body holds are dropped and counted
    u_source.inject({8{16'hBEEF}}, 16'hFFFF, 1'b0, 1'b0, 8'hEE, 2'd0);
    cycles(4);
    u_source.inject('0, 16'h0, 1'b0, 1'b1, 8'hED, 2'd0);
    cycles(20);
    u_ahb.read_check(DROPPED, dropped_model, "DROPPED", 32'hFFFF);

    // A commit to the automaton of an open body is refused and leaves the flags alone
    body = longest_body();
    saved_row = row_word[0][0][0];
    new_row = '0;
    for (int entry = 0; entry < 8; entry++) begin
      new_row[16 * entry +: 16] = {4'hF, 4'hF, 8'h00};
    end
    send_set(1, 8'h40, 0, 0, body, 1);
    u_source.pause_at = u_source.last_position_of(body);
    start = cycle;
    while (!(sink_current(0) >= 0 && dispatch_body[sink_current(0)] == body && sink_position(0) > 0)
           && cycle - start < 50000) begin
      cycles(1);
    end
    if (cycle - start >= 50000) begin
      miss($sformatf("tag %02h never started on channel 0 before its last beat", body_tag[body] ^ 8'h40));
    end
    cycles(20);
    u_ahb.read_check(STATUS, 32'h11, "STATUS with a body open on lane 0", 32'h11);
    u_ahb.read_check(scan_register(SCAN_STATUS), 32'h1, "SCAN_STATUS with a body open on automaton 0", 32'h1);
    for (int word = 0; word < 4; word++) begin
      u_ahb.write(scan_register(STAGE0 + 8'(4 * word)), new_row[32 * word +: 32]);
    end
    stage_model = new_row;
    u_ahb.write(scan_register(COMMIT), {18'h0, 2'd0, 1'b0, 3'd3, 8'h00}, ERROR);
    u_source.pause_at = -1;
    drain();

    // a whole body after the refused commit still sees the old table
    changed = sink_changed(0);
    send_set(1, 8'h50, 0, 0, body, 1);
    drain();
    if (sink_changed(0) != changed) begin
      miss("flags changed on lane 0 after a refused commit");
    end

    // After draining under HOLD the commit is taken and the next body on the lane uses it
    write_hold(4'h1);
    send_set(1, 8'h60, 0, 0, 0, 2);
    u_source.pause_at = u_source.position_of_beat(1, 0);
    start = cycle;
    while (u_source.position != u_source.pause_at && cycle - start < 50000) begin
      cycles(1);
    end
    for (int poll = 0; poll < 200; poll++) begin
      u_ahb.read(STATUS, value);
      if (!value[0]) begin
        break;
      end
    end
    if (value[0]) begin
      miss("lane 0 stays busy under HOLD");
    end
    u_ahb.read_check(scan_register(SCAN_STATUS), 32'h0, "SCAN_STATUS with lane 0 drained", 32'h1);
    u_ahb.write(scan_register(COMMIT), {18'h0, 2'd0, 1'b0, 3'd3, 8'h00});
    row_word[0][0][0] = new_row;
    table_pristine[0] = 0;
    write_hold(4'h0);
    changed = sink_changed(0);
    u_source.pause_at = -1;
    drain();
    if (sink_changed(0) == changed) begin
      miss("the table committed under HOLD changed no flag on lane 0's next body");
    end
    note($sformatf("%0d bytes on channel 0 flagged by the new table", sink_changed(0) - changed));
    check_end_registers();

    // core reset while the bus side works on
    #(0.37);
    rst_n = 1'b0;
    cycles(20);
    u_ahb.read_check(BRIDGE, 32'h1, "BRIDGE in reset", 32'h1);
    u_ahb.read(HOLD, value, ERROR);
    u_ahb.write(IRQ_ENABLE, 32'hFF, ERROR);
    u_ahb.write(SCRATCH, 32'h7777_8888);
    u_ahb.read_check(SCRATCH, 32'h7777_8888, "SCRATCH with the core in reset");
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
    u_ahb.read_check(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a refused write");
    u_ahb.read_check(HOLD, 32'hF, "HOLD after rst_n");

    // the core reset clears the staging word
    if (stage_model == '0) begin
      miss("the staging word was zero before the core reset, so its reset is not seen");
    end
    for (int word = 0; word < 4; word++) begin
      u_ahb.read_check(scan_register(STAGE0 + 8'(4 * word)), 32'h0, $sformatf("STAGE%0d after the core reset", word));
    end
    stage_model = '0;

    // the counter saturates at 15, and the core reset restores it
    send_extra_credits(3, 10);
    cycles(30);
    u_ahb.read_check(CREDITS, 32'hF888, "CREDITS after ten extra credits on channel 3", 32'hFFFF);
    #(0.52);
    rst_n = 1'b0;
    cycles(20);
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
    u_ahb.read_check(CREDITS, 32'h8888, "CREDITS after the core reset", 32'hFFFF);
  endtask

  // CORE RESET IN MID-TRAFFIC
  function automatic bit channels_reached(int first_dispatch, int bytes [CHANNELS]);
    int current;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      current = sink_current(channel);
      if (current < first_dispatch || sink_position(channel) < bytes[channel]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic test_reset_core();
    int first;
    int second;
    int dispatch;
    int target [CHANNELS];
    int reached [CHANNELS];
    int unsigned cycles_before [CHANNELS];
    int unsigned cycles_after [CHANNELS];
    int id;
    int ids [$];
    bit in_flight;
    int unsigned start;

    use_set("workload");
    power_up(1);
    open_lanes(4'h1);
    set_all_policies(0, 100);
    start_trace();
    first = dispatch_count;
    paced_watch = 1;
    u_source.start_paced(0, 0, 1);

    for (int channel = 0; channel < CHANNELS; channel++) begin
      target[channel] = 2500;
    end
    start = cycle;
    while (!channels_reached(first, target) && cycle - start < 100000) begin
      cycles(1);
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      reached[channel] = sink_position(channel);
    end
    note($sformatf("rst_n asserted with %0d, %0d, %0d and %0d bytes out", reached[0], reached[1], reached[2],
                   reached[3]));

    // a core read in flight when rst_n asserts
    id = u_ahb.post_read(lane_register(1, OUT_BYTES), ANY);
    while (u_ahb.data_id != id) begin
      @(posedge hclk);
    end
    #(0.37);
    in_flight = !u_ahb.response_done(id);
    rst_n = 1'b0;
    set_sinks(1, 1);
    cycles(24);
    u_ahb.wait_done(id);
    if (in_flight && !u_ahb.response_error(id)) begin
      miss("a core read in flight when rst_n asserted was answered OKAY");
    end
    u_ahb.read_check(BRIDGE, 32'h1, "BRIDGE in reset", 32'h1);

    // a write and a read in the first hclk cycle after rst_n
    @(posedge hclk);
    #(u_ahb.quarter + 0.05);
    ids.delete();
    ids.push_back(u_ahb.post_write(HOLD, 32'h0, ERROR));
    ids.push_back(u_ahb.post_read(HOLD, ANY));
    ids.push_back(u_ahb.post_write(SCRATCH, 32'h600D_0001));
    ids.push_back(u_ahb.post_read(SCRATCH));
    @(posedge hclk);
    release_core_at($realtime + u_ahb.quarter + 0.1, "rst_n in mid-traffic");
    set_sinks(1, 0);
    u_ahb.wait_all();
    if (u_ahb.response_data(ids[3]) != 32'h600D_0001) begin
      miss($sformatf("SCRATCH reads %08h in the first cycles after rst_n", u_ahb.response_data(ids[3])));
    end
    if (!u_ahb.response_error(ids[1]) && u_ahb.response_data(ids[1]) != 32'hF) begin
      miss($sformatf("HOLD reads %08h after a refused write", u_ahb.response_data(ids[1])));
    end
    wait_core_ready();

    // what rst_n clears, and what it keeps
    u_ahb.read_check(CREDITS, 32'h8888, "CREDITS after rst_n with credits sent during it", 32'hFFFF);
    u_ahb.read_check(HOLD, 32'hF, "HOLD after rst_n");
    u_ahb.read_check(STATUS, 32'h0, "STATUS after rst_n");
    u_ahb.read_check(IRQ_STATUS, 32'h0, "IRQ_STATUS after rst_n");
    u_ahb.read_check(DROPPED, 32'h0, "DROPPED after rst_n");
    for (int lane = 0; lane < CHANNELS; lane++) begin
      u_ahb.read_check(lane_register(lane, BODY_COUNT), 32'h0, $sformatf("lane %0d BODY_COUNT after rst_n", lane));
      u_ahb.read_check(lane_register(lane, LANE_STATUS), 32'h0, $sformatf("lane %0d LANE_STATUS after rst_n", lane));
      u_ahb.read_check(scan_register(MATCH_COUNT0 + 8'(4 * lane)), 32'h0, $sformatf("MATCH_COUNT%0d after rst_n", lane));
    end

    // the same bodies again under new tags, as fast as before over the same bytes
    write_hold(4'h0);
    second = dispatch_count;
    u_source.start_paced(8'h80, 0, 1);
    start = cycle;
    while (!channels_reached(second, reached) && cycle - start < 100000) begin
      cycles(1);
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      dispatch = first_on_channel(first, channel);
      cycles_before[channel] = cycle_of_byte(channel, dispatch_cycle[dispatch], reached[channel])
                               - cycle_of_byte(channel, dispatch_cycle[dispatch], 1024);
      dispatch = first_on_channel(second, channel);
      cycles_after[channel] = cycle_of_byte(channel, dispatch_cycle[dispatch], reached[channel])
                              - cycle_of_byte(channel, dispatch_cycle[dispatch], 1024);
      $display("RATE channel %0d bytes 1,024 to %0d: %0d cycles before rst_n, %0d after", channel, reached[channel],
               cycles_before[channel], cycles_after[channel]);
      if (cycles_after[channel] > cycles_before[channel] + cycles_before[channel] / 100 + 2) begin
        miss($sformatf("channel %0d is slower after rst_n: %0d cycles for bytes 1,024 to %0d, %0d before",
                       channel, cycles_after[channel], reached[channel], cycles_before[channel]));
      end
    end

    // A reset of minimum length ends the replay in mid-traffic, and a third replay from the
    // in_ready-only source waits on the west port from the first cycle after it, until the lanes
    // are released again.
    #(0.61);
    rst_n = 1'b0;
    paced_watch = 0;
    fork
      release_core_at($realtime + 16.0 * period_ns, "rst_n of minimum length");
      begin
        #(16.0 * period_ns + 0.05);
        send_set(0, 8'h40, 0, 1);
      end
    join
    wait_core_ready();
    u_ahb.read_check(HOLD, 32'hF, "HOLD after rst_n of minimum length");
    write_hold(4'h0);
    drain();
    check_end_registers();
  endtask

  // BUS RESET IN MID-TRAFFIC
  task automatic test_reset_bus();
    logic [31:0] value;
    int id;
    int ids [$];
    int unsigned start;

    use_set("automata");
    power_up(1);
    open_lanes(4'h0);
    set_all_policies(0, 100);
    u_ahb.write(IRQ_ENABLE, 32'hF0);
    u_ahb.write(SCRATCH, 32'hCAFE_F00D);
    start_trace();
    paced_watch = 1;
    u_source.start_paced(0, 0, 0);

    start = cycle;
    while (!irq && cycle - start < 50000) begin
      cycles(1);
    end
    if (!irq) begin
      miss("irq never rose for a terminal beat");
    end

    // hresetn with a core read in flight, then a write and a read in the first cycle after it
    id = u_ahb.post_read(lane_register(2, OUT_BYTES), ANY);
    while (u_ahb.data_id != id) begin
      @(posedge hclk);
    end
    u_ahb.reset_cycles = 4;
    ids.delete();
    ids.push_back(u_ahb.post_write(SCRATCH, 32'h5151_A0A0));
    ids.push_back(u_ahb.post_read(SCRATCH));
    ids.push_back(u_ahb.post_read(HOLD));
    ids.push_back(u_ahb.post_read(IRQ_ENABLE));
    u_ahb.wait_all();
    if (!u_ahb.response_abandoned(id)) begin
      note("the core read finished before hresetn");
    end
    if (u_ahb.response_data(ids[1]) != 32'h5151_A0A0 || u_ahb.response_data(ids[2]) != 32'h0
        || u_ahb.response_data(ids[3])[7:0] != 8'hF0) begin
      miss($sformatf("first reads after hresetn gave SCRATCH %08h, HOLD %08h and IRQ_ENABLE %08h",
                     u_ahb.response_data(ids[1]), u_ahb.response_data(ids[2]), u_ahb.response_data(ids[3])));
    end
    hclk_cycles(6);
    if (!irq) begin
      miss("irq stays low after hresetn with IRQ_STATUS and IRQ_ENABLE set");
    end

    // hresetn with a core write in flight, then SCRATCH reads its reset value
    id = u_ahb.post_write(HOLD, 32'h0, ANY);
    while (u_ahb.data_id != id) begin
      @(posedge hclk);
    end
    hclk_cycles(1);
    u_ahb.reset_cycles = 5;
    ids.delete();
    ids.push_back(u_ahb.post_read(SCRATCH));
    ids.push_back(u_ahb.post_read(lane_register(0, LANE_INFO)));
    u_ahb.wait_all();
    if (u_ahb.response_data(ids[0]) != 32'h0) begin
      miss($sformatf("SCRATCH reads %08h after hresetn", u_ahb.response_data(ids[0])));
    end

    drain();
    print_bodies();
    check_end_registers();

    // hresetn in the middle of a reload under HOLD, then the reload again in full and the set on
    // the new tables
    write_hold(4'h2);
    fork
      load_tables(4'h2);
      begin
        cycles(1500);
        @(posedge hclk);
        u_ahb.reset_cycles = 4;
      end
    join
    u_ahb.read_check(HOLD, 32'h2, "HOLD after hresetn in a table reload");
    stage_model = 'x;
    load_tables(4'h2);
    u_ahb.read_check(HOLD, 32'h2, "HOLD after the reload");
    write_hold(4'h0);
    u_ahb.write(IRQ_ENABLE, 32'h0);
    u_source.start_paced(8'h80, 0, 0);
    drain();
    check_end_registers();
  endtask

  // WRITES THROUGH THE BRIDGE UNDER hresetn
  // hresetn is asserted alone in each half clk cycle of a core write, from its address phase to
  // its answer. The target must then hold its old value or exactly the written one, and the other
  // read-write core registers must keep theirs.
  task automatic bridge_write_sweep(logic [11:0] target);
    logic [11:0] names [7];
    logic [31:0] masks [7];
    logic [31:0] values [7];
    logic [31:0] value;
    logic [31:0] written;
    int id;
    int slot;
    int transfer;
    int done_count;
    int kept_count;
    int before_count;
    bit in_flight;
    string outcome;

    names[0] = HOLD;
    names[1] = IRQ_ENABLE;
    names[2] = IRQ_STATUS;
    masks[0] = 32'hF;
    masks[1] = 32'hFF;
    masks[2] = 32'hFF;
    for (int word = 0; word < 4; word++) begin
      names[3 + word] = scan_register(STAGE0 + 8'(4 * word));
      masks[3 + word] = 32'hFFFF_FFFF;
    end
    values = '{32'h6, 32'h5A, 32'h0, 32'h0F1E_2D3C, 32'h4B5A_6978, 32'h8796_A5B4, 32'hC3D2_E1F0};
    slot = 0;
    for (int index = 0; index < 7; index++) begin
      if (names[index] == target) begin
        slot = index;
      end
      if (names[index] != IRQ_STATUS) begin
        u_ahb.write(names[index], values[index]);
      end else begin
        u_ahb.read(IRQ_STATUS, values[index]);
      end
    end

    // length of the write, in hclk cycles from its address phase
    id = u_ahb.post_write(target, values[slot]);
    u_ahb.wait_done(id);
    transfer = u_ahb.response_waits(id) + 1;

    done_count = 0;
    kept_count = 0;
    before_count = 0;
    for (int offset = 0; offset < 4 * transfer + 2; offset++) begin
      written = ~values[slot] & masks[slot];
      if (target == HOLD) begin
        hold_sure = values[0][3:0] & written[3:0];
      end
      id = u_ahb.post_write(target, written, ANY);
      while (u_ahb.data_id != id && !u_ahb.response_done(id)) begin
        #(hclk_period / 8.0);
      end
      #(real'(offset) * period_ns / 2.0 + 0.07);
      in_flight = !u_ahb.response_done(id);
      u_ahb.reset_now(4);
      u_ahb.wait_done(id);
      while (!hresetn) begin
        @(posedge hclk);
      end
      hclk_cycles(2);

      outcome = "";
      for (int index = 0; index < 7; index++) begin
        u_ahb.read(names[index], value);
        value &= masks[index];
        if (index == slot && value == written) begin
          done_count++;
          outcome = "written";
        end else if (index == slot && value == values[index]) begin
          kept_count++;
          outcome = "not written";
        end else if (index == slot) begin
          miss($sformatf("hresetn %0d half cycles into a write of %08h to %03h: it reads %08h, before %08h",
                         offset, written, target, value, values[index]));
        end else if (value != values[index]) begin
          miss($sformatf("hresetn %0d half cycles into a write to %03h: %03h reads %08h, before %08h", offset, target,
                         names[index], value, values[index]));
        end
      end
      if (outcome == "written") begin
        values[slot] = written;
      end
      if (target == HOLD) begin
        hold_model = values[0][3:0];
        hold_sure = values[0][3:0];
      end
      before_count += int'(!in_flight);
      if (verbose) begin
        $display("SWEEP %03h offset %0d: %s%s", target, offset, outcome, in_flight ? "" : " (answered before hresetn)");
      end
    end
    note($sformatf("hresetn in %0d half clk cycles of a write to %03h (%0d hclk cycles long): %0d written, %0d not written, %0d answered before the reset",
                   4 * transfer + 2, target, transfer, done_count, kept_count, before_count));

    // the bench's own models follow what the registers now hold
    hold_model = values[0][3:0];
    hold_sure = values[0][3:0];
    for (int word = 0; word < 4; word++) begin
      stage_model[32 * word +: 32] = values[3 + word];
    end
  endtask

  // MINIMUM RESETS
  task automatic test_reset_min();
    int id;
    int ids [$];
    int transfer;
    int cases;
    int mode;
    int offset;
    int flip;
    bit core;
    bit bus;
    bit in_flight;
    realtime reset_time;
    int unsigned random_state;

    random_state = 32'h0051_7e5d;
    use_set("small");
    power_up(1);
    open_lanes(4'h0);

    // length of a core transfer, in hclk cycles from its address phase
    id = u_ahb.post_read(lane_register(0, LANE_INFO));
    u_ahb.wait_done(id);
    transfer = u_ahb.response_waits(id) + 1;
    cases = 3 * (transfer + 2) + 3;
    note($sformatf("a core read takes %0d hclk cycles, %0d reset cases", transfer, cases));

    // rst_n alone in every clk cycle of the transfer, hresetn alone in every hclk cycle, then both
    // together in three
    flip = 0;
    for (int index = 0; index < cases; index++) begin
      if (index < 2 * (transfer + 2)) begin
        mode = 0;
        offset = index;
      end else if (index < 3 * (transfer + 2)) begin
        mode = 1;
        offset = index - 2 * (transfer + 2);
      end else begin
        mode = 2;
        offset = (index - 3 * (transfer + 2)) * transfer / 2;
      end
      core = mode != 1;
      bus = mode != 0;

      // random traffic
      for (int channel = 0; channel < CHANNELS; channel++) begin
        set_policy(channel, 1, 40 + random_below(random_state, 60));
      end
      if (u_source.finished) begin
        flip = (flip + 8'h35) & 8'hFF;
        send_set(0, flip, 20, 0);
      end
      cycles(60 + random_below(random_state, 400));

      // a core access with the reset edge placed in one of its cycles
      case (index % 4)
        0: id = u_ahb.post_read(lane_register(index % 4, OUT_BYTES), ANY);
        1: id = u_ahb.post_write(HOLD, 32'h0, ANY);
        2: id = u_ahb.post_read(STATUS, ANY);
        default: id = u_ahb.post_write(IRQ_ENABLE, 32'h0, ANY);
      endcase
      while (u_ahb.data_id != id && !u_ahb.response_done(id)) begin
        #(hclk_period / 8.0);
      end
      if (mode == 0) begin
        #(real'(offset) * period_ns + real'(random_below(random_state, 1000)) * period_ns / 1000.0);
      end else begin
        #(real'(offset) * hclk_period + real'(random_below(random_state, 1000)) * hclk_period / 1000.0);
      end
      in_flight = !u_ahb.response_done(id);
      reset_time = $realtime;
      if (bus) begin
        u_ahb.reset_cycles = 4;
        ids.delete();
        ids.push_back(u_ahb.post_write(SCRATCH, 32'(index)));
        ids.push_back(u_ahb.post_read(SCRATCH));
      end
      if (core) begin
        rst_n = 1'b0;
        release_core_at(reset_time + 16.0 * period_ns, $sformatf("reset case %0d", index));
      end
      u_ahb.wait_done(id);
      if (core && in_flight && !u_ahb.response_abandoned(id) && !u_ahb.response_error(id)
          && u_ahb.response_time(id) - reset_time > 3.0 * hclk_period) begin
        miss($sformatf("reset case %0d: a core access in flight at rst_n was answered OKAY", index));
      end
      if (bus) begin
        u_ahb.wait_all();
        if (u_ahb.response_data(ids[1]) != 32'(index)) begin
          miss($sformatf("reset case %0d: SCRATCH reads %08h in the first cycles after hresetn", index,
                         u_ahb.response_data(ids[1])));
        end
      end
      wait_core_ready();
      if (core) begin
        u_ahb.read_check(CREDITS, 32'h8888, $sformatf("reset case %0d: CREDITS", index), 32'hFFFF);
        u_ahb.read_check(STATUS, 32'h0, $sformatf("reset case %0d: STATUS", index));
        u_ahb.read_check(HOLD, 32'hF, $sformatf("reset case %0d: HOLD after rst_n", index));
        write_hold(4'h0);
      end else begin
        u_ahb.read_check(HOLD, 32'h0, $sformatf("reset case %0d: HOLD after hresetn alone", index));
      end
    end

    // Core reads whose address phase is taken one to six hclk edges after rst_n falls, so that one
    // of them is taken just before the bus side sees the core in reset. Each must get ERROR.
    set_all_policies(0, 100);
    drain();
    for (int lead = 0; lead < 6; lead++) begin
      @(posedge hclk);
      #(0.05);
      rst_n = 1'b0;
      reset_time = $realtime;
      hclk_cycles(lead);
      #(0.05);
      id = u_ahb.post_read(lane_register(1, LANE_INFO), ERROR);
      u_ahb.wait_done(id);
      if ($realtime < reset_time + 16.0 * period_ns) begin
        #(reset_time + 16.0 * period_ns - $realtime);
      end
      @(negedge clk);
      rst_n = 1'b1;
      wait_core_ready();
      u_ahb.read_check(HOLD, 32'hF, $sformatf("HOLD after a read %0d hclk cycles into rst_n", lead));
      write_hold(4'h0);
    end

    // Writes through the bridge under hresetn. hclk drifts against clk in this run, so every case
    // meets the two clocks at another phase.
    bridge_write_sweep(scan_register(STAGE0 + 8'h4));
    bridge_write_sweep(IRQ_ENABLE);
    bridge_write_sweep(HOLD);
    bridge_write_sweep(scan_register(STAGE0 + 8'h4));

    // after every case a clean set passes at full credit
    write_hold(4'h0);
    u_ahb.write(IRQ_ENABLE, 32'h0);
    send_set(0, 8'h80, 0, 1);
    drain();
    check_end_registers();
  endtask
