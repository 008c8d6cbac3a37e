// Unit testbench of dse_top with behavioural lane and scan partitions.
`timescale 1ps/1ps
module tb_dse_top;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  initial begin
    #100;
    rst_n = 1'b0;
    hresetn = 1'b0;
  end

  always #625 clk = ~clk;

  // hclk runs at 2502 ps so that its phase against clk drifts
  initial begin
    #317;
    forever #1251 hclk = ~hclk;
  end

  // DUT
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [3:0]   in_room;
  logic         in_open;
  logic [1:0]   in_lane;
  logic [127:0] in_data = '0;
  logic [15:0]  in_keep = '0;
  logic         in_first = 1'b0;
  logic         in_last = 1'b0;
  logic [7:0]   in_tag = '0;
  logic [1:0]   in_format = '0;
  logic [3:0]   eg_valid;
  logic [63:0]  eg_data;
  logic [7:0]   eg_keep;
  logic [31:0]  eg_match;
  logic [3:0]   eg_last;
  logic [3:0]   eg_error;
  logic [31:0]  eg_tag;
  logic [3:0]   eg_credit = '0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;
  logic [25:0]  scan_out;

  dse_top u_dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .in_valid(in_valid), .in_ready(in_ready), .in_room(in_room), .in_open(in_open), .in_lane(in_lane),
    .in_data(in_data), .in_keep(in_keep),
    .in_first(in_first), .in_last(in_last), .in_tag(in_tag), .in_format(in_format),
    .eg_valid(eg_valid), .eg_data(eg_data), .eg_keep(eg_keep), .eg_match(eg_match),
    .eg_last(eg_last), .eg_error(eg_error), .eg_tag(eg_tag), .eg_credit(eg_credit),
    .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(hsize),
    .hwdata(hwdata), .hready(hreadyout), .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata),
    .irq(irq), .scan_en(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // BODY MODEL
  typedef struct {
    logic [7:0] tag;
    int         lane;
    byte        bytes[$];
    bit         closed;
  } body_t;

  body_t bodies[$];
  int    expected[4][$];     // body indices in channel order
  int    open_body[4];       // body index open on each lane, -1 if none
  logic [3:0] hold_model = 4'hf;  // HOLD as last written, set by rst_n
  logic [3:0] hold_before = 4'hf;  // HOLD before a write in progress
  bit    hold_busy = 1'b0;
  int    dropped_model = 0;
  int    done_count = 0;
  int    failed_done = 0;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         first;
    logic         last;
    logic [7:0]   tag;
  } beat_t;

  beat_t source[$];
  int    source_rate = 100;

  // Lowest lane with no open body and HOLD clear, -1 if none.
  function automatic int free_lane(logic [3:0] hold);
    for (int l = 0; l < 4; l++)
      if (open_body[l] < 0 && !hold[l])
        return l;
    return -1;
  endfunction

  int opened_first = 0;

  // Lane choice of the dispatcher, taken in acceptance order. A first beat taken
  // with in_open high must open on in_lane, which is the model's choice unless
  // HOLD is being written.
  task automatic accept_beat(beat_t beat, logic opened, logic [1:0] opened_lane);
    int lane = -1;
    int index;
    if (beat.first) begin
      lane = free_lane(hold_model);
      if (opened) begin
        if (open_body[opened_lane] >= 0)
          fail($sformatf("in_lane %0d shows a lane with an open body", opened_lane));
        if (hold_busy && hold_before[opened_lane] && hold_model[opened_lane])
          fail($sformatf("in_lane %0d shows a lane held before and after a HOLD write", opened_lane));
        if (!hold_busy && lane != int'(opened_lane))
          fail($sformatf("in_lane %0d, expected the lowest free lane %0d", opened_lane, lane));
        lane = opened_lane;
        opened_first++;
      end
      if (lane < 0) begin
        fail("first beat accepted with no free lane");
        return;
      end
      begin
        body_t fresh;
        fresh.tag = beat.tag;
        fresh.lane = lane;
        fresh.closed = 1'b0;
        bodies.push_back(fresh);
      end
      index = bodies.size() - 1;
      expected[lane].push_back(index);
      open_body[lane] = index;
    end else begin
      for (int l = 0; l < 4; l++)
        if (open_body[l] >= 0 && bodies[open_body[l]].tag == beat.tag)
          lane = l;
      if (lane < 0) begin
        dropped_model++;
        return;
      end
    end
    index = open_body[lane];
    for (int b = 0; b < 16; b++)
      if (beat.keep[b])
        bodies[index].bytes.push_back(beat.data[8*b +: 8]);
    if (beat.last) begin
      bodies[index].closed = 1'b1;
      open_body[lane] = -1;
    end
  endtask

  // WEST DRIVER
  // The free source offers the front beat at source_rate. The paced source keeps
  // the pacing rules: it looks at in_room and in_open just after the edge and
  // offers, in the same cycle, the oldest beat that they allow, a body's beats in
  // order. Its beats must never meet in_ready low.
  bit  paced = 1'b0;
  int  offer_index = 0;
  bit  offer_paced = 1'b0;
  int  paced_offers = 0;

  function automatic int paced_pick();
    logic [7:0] seen[$];
    int limit = (source.size() < 64) ? source.size() : 64;
    for (int i = 0; i < limit; i++) begin
      bit earlier = 1'b0;
      foreach (seen[j])
        if (seen[j] == source[i].tag)
          earlier = 1'b1;
      if (!earlier) begin
        seen.push_back(source[i].tag);
        if (source[i].first) begin
          if (in_open)
            return i;
        end else begin
          for (int l = 0; l < 4; l++)
            if (open_body[l] >= 0 && bodies[open_body[l]].tag == source[i].tag && in_room[l])
              return i;
        end
      end
    end
    return -1;
  endfunction

  task automatic offer(int index);
    offer_index = index;
    in_valid  = 1'b1;
    in_data   = source[index].data;
    in_keep   = source[index].keep;
    in_first  = source[index].first;
    in_last   = source[index].last;
    in_tag    = source[index].tag;
    in_format = 2'd1;
  endtask

  task automatic offer_nothing();
    in_valid  = 1'b0;
    in_data   = '0;
    in_keep   = '0;
    in_first  = 1'b0;
    in_last   = 1'b0;
    in_tag    = '0;
  endtask

  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      beat_t beat;
      beat = source[offer_index];
      source.delete(offer_index);
      accept_beat(beat, in_open, in_lane);
    end else if (in_valid && offer_paced && rst_n) begin
      fail("beat offered under in_room or in_open was not taken");
    end
    #1;
    offer_paced = 1'b0;
    if (source.size() > 0 && rst_n && paced) begin
      int pick;
      pick = paced_pick();
      if (pick >= 0) begin
        offer(pick);
        offer_paced = 1'b1;
        paced_offers++;
      end else begin
        offer_nothing();
      end
    end else if (source.size() > 0 && rst_n && ($urandom % 100) < source_rate) begin
      offer(0);
    end else begin
      offer_nothing();
    end
  end

  // WEST OUTPUTS IN RESET
  // in_ready, in_room and in_open are low from the assertion of rst_n. They are
  // checked 1 ps after it falls and at every clk edge while it is low, except an
  // edge in the very time step of the fall.
  time rst_fall = 0;

  task automatic check_west_reset();
    if (in_ready)
      fail("in_ready high while rst_n is low");
    if (in_room != 4'd0 || in_open)
      fail("in_room or in_open high while rst_n is low");
  endtask

  always @(negedge rst_n) begin
    rst_fall = $time;
    #1;
    if (!rst_n)
      check_west_reset();
  end

  always @(posedge clk) begin
    if (!rst_n && $time != rst_fall)
      check_west_reset();
    if ((in_room != 4'd0 || in_open) && !in_ready)
      fail("in_room or in_open high while in_ready is low");
  end

  // Builds interleaved bodies with up to `open_limit` open at once.
  task automatic make_bodies(int count, int open_limit, int max_bytes, int drops, int min_bytes = 0);
    int   remaining[$];
    logic [7:0] tags[$];
    bit   started[$];
    int   live[$];
    int   next = 0;
    static int tag_seed = 0;
    for (int i = 0; i < count; i++) begin
      remaining.push_back(min_bytes + $urandom % (max_bytes - min_bytes + 1));
      tag_seed++;
      tags.push_back(((i % 7) == 3) ? (8'he0 | 8'(tag_seed % 16)) : 8'(tag_seed % 200));
      started.push_back(1'b0);
    end
    while (next < count || live.size() > 0) begin
      int pick;
      int body;
      beat_t beat;
      int n;
      if (next < count && live.size() < open_limit && ($urandom % 3 == 0 || live.size() == 0)) begin
        live.push_back(next);
        next++;
      end
      pick = $urandom % live.size();
      body = live[pick];
      n = (remaining[body] > 16) ? 16 : remaining[body];
      if ($urandom % 5 == 0 && remaining[body] > 0)
        n = $urandom % (n + 1);
      beat.data  = {$urandom, $urandom, $urandom, $urandom};
      beat.keep  = 16'((32'd1 << n) - 1);
      beat.first = !started[body];
      beat.tag   = tags[body];
      remaining[body] -= n;
      beat.last  = (remaining[body] == 0) && ($urandom % 4 != 0 || n == 0);
      started[body] = 1'b1;
      source.push_back(beat);
      if (beat.last)
        live.delete(pick);
      if (drops > 0 && $urandom % 8 == 0) begin
        beat_t stray;
        stray.data  = '1;
        stray.keep  = 16'hffff;
        stray.first = 1'b0;
        stray.last  = 1'b0;
        stray.tag   = 8'hd0 | 8'(drops);
        drops--;
        source.push_back(stray);
      end
    end
  endtask

  // DOWNSTREAM MODEL
  // Eight buffer slots per channel, emptied at a random rate; each emptied
  // slot returns one credit. The model is cleared by rst_n.
  int  occupancy[4];
  int  drain_rate = 100;
  byte received[4][$];
  int  total_beats = 0;

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      automatic logic credit = 1'b0;
      if (!rst_n) begin
        occupancy[c] = 0;
        received[c].delete();
      end else begin
        if (occupancy[c] > 0 && ($urandom % 100) < drain_rate) begin
          occupancy[c]--;
          credit = 1'b1;
        end
        if (eg_valid[c]) begin
          total_beats++;
          occupancy[c]++;
          if (occupancy[c] > 8)
            fail($sformatf("channel %0d: beat sent without east credit", c));
          check_beat(c);
        end else if (eg_data[16*c +: 16] != 0 || eg_keep[2*c +: 2] != 0 || eg_match[8*c +: 8] != 0
                     || eg_last[c] || eg_error[c] || eg_tag[8*c +: 8] != 0) begin
          fail($sformatf("channel %0d: fields not zero without eg_valid", c));
        end
      end
      eg_credit[c] <= credit;
    end
  end

  task automatic check_beat(int c);
    logic [15:0] data = eg_data[16*c +: 16];
    logic [1:0]  keep = eg_keep[2*c +: 2];
    logic [7:0]  match = eg_match[8*c +: 8];
    logic [7:0]  tag = eg_tag[8*c +: 8];
    int          index;
    if (expected[c].size() == 0) begin
      fail($sformatf("channel %0d: unexpected beat", c));
      return;
    end
    index = expected[c][0];
    if (tag != bodies[index].tag)
      fail($sformatf("channel %0d: tag %02x, expected %02x", c, tag, bodies[index].tag));
    if (match != {keep[1] ? data[11:8] : 4'd0, keep[0] ? data[3:0] : 4'd0})
      fail($sformatf("channel %0d: flags do not belong to the bytes", c));
    if (eg_last[c]) begin
      bit bad = (tag[7:4] == 4'he);
      if (keep != 2'b00)
        fail($sformatf("channel %0d: terminal beat with bytes", c));
      if (eg_error[c] != bad || data != (bad ? 16'd3 : 16'd0))
        fail($sformatf("channel %0d: wrong error on terminal beat", c));
      if (!bodies[index].closed)
        fail($sformatf("channel %0d: terminal beat before the body closed", c));
      if (received[c] != bodies[index].bytes)
        fail($sformatf("channel %0d: body %0d bytes differ (%0d received, %0d expected)",
                       c, index, received[c].size(), bodies[index].bytes.size()));
      received[c].delete();
      void'(expected[c].pop_front());
      done_count++;
      if (bad)
        failed_done++;
    end else begin
      if (keep == 2'b00 || keep == 2'b10)
        fail($sformatf("channel %0d: data beat with keep %b", c, keep));
      received[c].push_back(data[7:0]);
      if (keep[1])
        received[c].push_back(data[15:8]);
    end
  endtask

  task automatic clear_model();
    source.delete();
    for (int c = 0; c < 4; c++) begin
      expected[c].delete();
      open_body[c] = -1;
    end
  endtask

  task automatic set_hold(logic [3:0] value);
    hold_before = hold_model;
    hold_model  = value;
    hold_busy   = 1'b1;
    bus_write(12'h100, 32'(value));
    hold_busy   = 1'b0;
  endtask

  // Bodies of equal length whose beats are queued lane by lane in turn.
  task automatic make_round_robin(int count, int beats, logic [7:0] tag_base);
    for (int b = 0; b < beats; b++) begin
      for (int i = 0; i < count; i++) begin
        beat_t beat;
        beat.data  = {$urandom, $urandom, $urandom, $urandom};
        beat.keep  = 16'hffff;
        beat.first = (b == 0);
        beat.last  = (b == beats - 1);
        beat.tag   = tag_base + 8'(i);
        source.push_back(beat);
      end
    end
  endtask

  // LINK WORDS
  // Words sent to each lane between its first and last word; a gap is a cycle
  // in between without a word.
  int link_words[4];
  int link_start[4];
  int link_end[4];
  int cycle = 0;
  int hold_write_opens = 0;   // first beats taken with in_open in a HOLD write cycle

  always @(posedge clk) begin
    cycle++;
    for (int l = 0; l < 4; l++) begin
      if (u_dut.link_valid[l]) begin
        if (link_words[l] == 0)
          link_start[l] = cycle;
        link_words[l]++;
        link_end[l] = cycle;
      end
    end
    if (in_valid && in_ready && in_first && in_open && u_dut.u_core_regs.local_write
        && u_dut.u_core_regs.core_addr[7:2] == 6'h00)
      hold_write_opens++;
  end

  task automatic clear_link_counts();
    for (int l = 0; l < 4; l++)
      link_words[l] = 0;
  endtask

  function automatic int link_gaps(int l);
    return (link_words[l] == 0) ? 0 : link_end[l] - link_start[l] + 1 - link_words[l];
  endfunction


  task automatic wait_traffic(int limit);
    int cycles = 0;
    while (source.size() > 0 || expected[0].size() > 0 || expected[1].size() > 0
           || expected[2].size() > 0 || expected[3].size() > 0 || in_valid) begin
      @(posedge clk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("traffic did not finish: source %0d, channels %0d %0d %0d %0d",
                       source.size(), expected[0].size(), expected[1].size(),
                       expected[2].size(), expected[3].size()));
        clear_model();
        return;
      end
    end
    repeat (40) @(posedge clk);
  endtask

  // AHB MASTER
  // Pipelined transfers from these arrays; results come back in the same index.
  logic [11:0] t_addr[16];
  logic        t_write[16];
  logic [31:0] t_wdata[16];
  logic [2:0]  t_size[16];
  logic        r_error[16];
  logic [31:0] r_rdata[16];
  int          r_waits[16];
  bit          r_abandoned[16];
  bit          bus_busy = 1'b0;

  task automatic ahb_run(int count);
    int  next = 0;
    int  data = -1;
    bit  error_first = 1'b0;
    logic ready;
    logic response;
    logic [31:0] rdata;
    bus_busy = 1'b1;
    for (int i = 0; i < count; i++) begin
      r_waits[i] = 0;
      r_abandoned[i] = 1'b0;
      r_error[i] = 1'b0;
      r_rdata[i] = 'x;
    end
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = t_addr[0];
    hwrite = t_write[0];
    hsize  = t_size[0];
    while (1) begin
      @(posedge hclk);
      ready    = hreadyout;
      response = hresp;
      rdata    = hrdata;
      if (!hresetn) begin
        if (data >= 0)
          r_abandoned[data] = 1'b1;
        for (int i = next; i < count; i++)
          r_abandoned[i] = 1'b1;
        break;
      end
      if (data >= 0) begin
        if (!ready) begin
          r_waits[data]++;
          if (response) begin
            if (error_first)
              fail("ERROR response longer than two cycles");
            error_first = 1'b1;
          end else if (error_first) begin
            fail("ERROR response dropped before its second cycle");
          end
          if (rdata != 0)
            fail("hrdata not zero during a wait state");
        end else begin
          if (response && !error_first)
            fail("ERROR response without its first cycle");
          if (!response && error_first)
            fail("ERROR response without its second cycle");
          r_error[data] = response;
          r_rdata[data] = rdata;
          if ((t_write[data] || response) && rdata != 0)
            fail("hrdata not zero outside a read's data phase");
          if (r_waits[data] > 16)
            fail($sformatf("%0d wait states", r_waits[data]));
          error_first = 1'b0;
          data = -1;
        end
      end else if (rdata != 0) begin
        fail("hrdata not zero without a data phase");
      end
      if (ready && next < count) begin
        data = next;
        next++;
      end
      #1;
      if (data >= 0 && ready)
        hwdata = t_wdata[data];
      if (ready) begin
        if (next < count) begin
          haddr  = t_addr[next];
          hwrite = t_write[next];
          hsize  = t_size[next];
        end else begin
          htrans = 2'b00;
          hsel   = 1'b0;
        end
      end
      if (next == count && data < 0)
        break;
    end
    htrans = 2'b00;
    hsel   = 1'b0;
    hwrite = 1'b0;
    bus_busy = 1'b0;
  endtask

  // hrdata stays zero between transfers
  always @(posedge hclk) begin
    if (!bus_busy && hresetn && hrdata != 0)
      fail("hrdata not zero while the bus is idle");
    if (!hresetn && irq)
      fail("irq high while hresetn is low");
  end

  task automatic set_transfer(int i, logic [11:0] addr, logic write, logic [31:0] wdata, logic [2:0] size = 3'd2);
    t_addr[i]  = addr;
    t_write[i] = write;
    t_wdata[i] = wdata;
    t_size[i]  = size;
  endtask

  task automatic bus_write(logic [11:0] addr, logic [31:0] value, bit expect_error = 1'b0);
    set_transfer(0, addr, 1'b1, value);
    ahb_run(1);
    if (r_error[0] != expect_error)
      fail($sformatf("write %03x: response %0d, expected %0d", addr, r_error[0], expect_error));
  endtask

  task automatic bus_read(logic [11:0] addr, logic [31:0] value, bit expect_error = 1'b0, logic [31:0] mask = '1);
    set_transfer(0, addr, 1'b0, 32'd0);
    ahb_run(1);
    if (r_error[0] != expect_error)
      fail($sformatf("read %03x: response %0d, expected %0d", addr, r_error[0], expect_error));
    else if (!expect_error && ((r_rdata[0] & mask) != (value & mask)))
      fail($sformatf("read %03x: %08x, expected %08x", addr, r_rdata[0], value));
  endtask

  task automatic wait_core_up();
    int tries = 0;
    do begin
      set_transfer(0, 12'h008, 1'b0, 0);
      ahb_run(1);
      tries++;
    end while (r_rdata[0][0] && tries < 20);
    if (tries >= 20)
      fail("BRIDGE never showed the core out of reset");
  endtask

  // RESET PULSES
  // rst_n never changes in the time step of a clk edge, and a core reset ends
  // just after an hclk edge, so that no check or transfer races an edge.
  task automatic pulse_core_reset(int cycles);
    @(posedge clk);
    #(1 + $urandom % 1199);
    rst_n = 1'b0;
    hold_model = 4'hf;
    repeat (cycles) @(posedge clk);
    #(1 + $urandom % 1199);
    rst_n = 1'b1;
    @(posedge hclk);
    #1;
  endtask

  // hresetn changes just after an hclk edge.
  task automatic pulse_bus_reset(int cycles);
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #1;
    hresetn = 1'b1;
  endtask

  // Both resets at their minimum lengths, hresetn released first.
  task automatic pulse_both_resets();
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    rst_n = 1'b0;
    hold_model = 4'hf;
    repeat (4) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    repeat (10) @(posedge clk);
    #(1 + $urandom % 1199);
    rst_n = 1'b1;
    @(posedge hclk);
    #1;
  endtask

  // One core read hit by each reset, k hclk cycles after its address phase.
  task automatic read_under_core_reset(int k);
    fork
      begin
        set_transfer(0, 12'h60C, 1'b0, 0);
        ahb_run(1);
        if (!r_abandoned[0] && !r_error[0] && r_rdata[0] != 32'h100 + k)
          fail($sformatf("read during core reset at offset %0d gave wrong data", k));
      end
      begin
        repeat (k) @(posedge hclk);
        pulse_core_reset(16);
      end
    join
  endtask

  task automatic read_under_bus_reset(int k);
    fork
      begin
        set_transfer(0, 12'h60C, 1'b0, 0);
        ahb_run(1);
      end
      begin
        repeat (k) @(posedge hclk);
        pulse_bus_reset(4);
      end
    join
  endtask

  // A write hit by a bus reset is done in full or not at all.
  task automatic write_under_bus_reset(int k, logic [11:0] addr, logic [31:0] first_value, logic [31:0] second_value);
    bus_write(addr, first_value);
    fork
      begin
        set_transfer(0, addr, 1'b1, second_value);
        ahb_run(1);
      end
      begin
        repeat (k) @(posedge hclk);
        pulse_bus_reset(4);
      end
    join
    bus_read(addr, 32'd0, 1'b0, 32'd0);
    if (r_rdata[0] == second_value)
      writes_done++;
    else if (r_rdata[0] == first_value)
      writes_lost++;
    else
      fail($sformatf("write %03x under a bus reset at offset %0d left %08x", addr, k, r_rdata[0]));
  endtask

  task automatic read_under_both_resets(int k);
    fork
      begin
        set_transfer(0, 12'h60C, 1'b0, 0);
        ahb_run(1);
      end
      begin
        repeat (k) @(posedge hclk);
        pulse_both_resets();
      end
    join
  endtask

  task automatic reset_sweep_step(int k);
    bus_write(12'h60C, 32'h100 + k);
    read_under_core_reset(k);
    wait_core_up();
    bus_read(12'h60C, 32'd0);
    bus_write(12'h60C, 32'h200 + k);
    read_under_bus_reset(k);
    set_transfer(0, 12'h60C, 1'b0, 0);
    set_transfer(1, 12'h004, 1'b0, 0);
    ahb_run(2);
    if (r_error[0] || r_rdata[0] != 32'h200 + k || r_error[1])
      fail($sformatf("access after a bus reset at offset %0d", k));
    write_under_bus_reset(k, 12'h60C, 32'h300 + k, 32'hCAFE_0000 + k);
    write_under_bus_reset(k, 12'h100, 32'h3, 32'hC);
    hold_model = r_rdata[0][3:0];
    read_under_both_resets(k);
    wait_core_up();
    bus_read(12'h60C, 32'd0);
  endtask

  // TESTS
  int writes_done = 0;
  int writes_lost = 0;
  int worst_waits = 0;
  int irq_rise;
  int first_body;

  initial begin
    for (int c = 0; c < 4; c++)
      open_body[c] = -1;

    // power-on: both resets low
    repeat (20) @(posedge clk);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;

    // first cycle after hresetn, core still in reset
    set_transfer(0, 12'h004, 1'b1, 32'h1234_5678);
    set_transfer(1, 12'h004, 1'b0, 32'd0);
    set_transfer(2, 12'h000, 1'b0, 32'd0);
    set_transfer(3, 12'h008, 1'b0, 32'd0);
    set_transfer(4, 12'h100, 1'b0, 32'd0);
    set_transfer(5, 12'h004, 1'b0, 32'd0);
    ahb_run(6);
    if (r_error[0] || r_error[1] || r_rdata[1] != 32'h1234_5678)
      fail("SCRATCH write and read-back in the first cycles after hresetn");
    if (r_error[2] || r_rdata[2] != 32'h4453_4501)
      fail("ID");
    if (r_error[3] || r_rdata[3] != 32'd1)
      fail("BRIDGE does not show the core in reset");
    if (!r_error[4])
      fail("core access while the core is in reset not answered with ERROR");
    if (r_error[5] || r_rdata[5] != 32'h1234_5678)
      fail("SCRATCH after an ERROR response");
    $display("bus reset checks done at %0t", $time);

    // release the core
    #($urandom % 1000);
    rst_n = 1'b1;
    wait_core_up();

    // REGISTERS
    bus_read(12'h100, 32'hf);
    bus_read(12'h104, 32'd0);
    bus_read(12'h108, 32'h8888);
    bus_read(12'h10C, 32'd0);
    bus_read(12'h110, 32'd0);
    bus_read(12'h114, 32'd0);
    bus_write(12'h100, 32'hffff_fff5);
    bus_read(12'h100, 32'h5);
    set_hold(4'h0);
    bus_write(12'h110, 32'h1ff);
    bus_read(12'h110, 32'hff);
    bus_write(12'h110, 32'h0);
    bus_write(12'h104, 32'd1, 1'b1);
    bus_write(12'h108, 32'd1, 1'b1);
    bus_write(12'h114, 32'd1, 1'b1);
    bus_write(12'h000, 32'd1, 1'b1);
    bus_write(12'h008, 32'd1, 1'b1);
    bus_read(12'h00C, 32'd0, 1'b1);
    bus_read(12'h0FC, 32'd0, 1'b1);
    bus_read(12'h118, 32'd0, 1'b1);
    bus_read(12'h200, 32'd0, 1'b1);
    bus_read(12'h3FC, 32'd0, 1'b1);
    bus_read(12'h900, 32'd0, 1'b1);
    bus_read(12'hFFC, 32'd0, 1'b1);
    bus_read(12'h102, 32'd0, 1'b1);
    bus_read(12'h005, 32'd0, 1'b1);
    set_transfer(0, 12'h004, 1'b0, 0, 3'd1);
    set_transfer(1, 12'h100, 1'b1, 1, 3'd0);
    set_transfer(2, 12'h004, 1'b0, 0, 3'd2);
    ahb_run(3);
    if (!r_error[0] || !r_error[1] || r_error[2])
      fail("size checks");
    bus_read(12'h100, 32'd0);
    for (int l = 0; l < 4; l++) begin
      bus_read(12'h400 + 12'(l * 256), {16'h0001, 8'(dse_pkg::LANE_CREDITS), 8'(dse_pkg::ROB_DEPTH)});
      bus_write(12'h404 + 12'(l * 256) + 4, 32'hA0 + l);
      bus_read(12'h404 + 12'(l * 256) + 4, 32'hA0 + l);
      bus_read(12'h428 + 12'(l * 256), 32'd0, 1'b1);
      bus_write(12'h400 + 12'(l * 256), 32'd0, 1'b1);
    end
    bus_write(12'h808, 32'hCAFE_F00D);
    bus_read(12'h808, 32'hCAFE_F00D);
    bus_read(12'h828, 32'd0, 1'b1);
    // back-to-back core accesses, the second waits for the handshake to close
    set_transfer(0, 12'h110, 1'b1, 32'h3c);
    set_transfer(1, 12'h508, 1'b0, 0);
    set_transfer(2, 12'h110, 1'b0, 0);
    set_transfer(3, 12'h004, 1'b0, 0);
    set_transfer(4, 12'h110, 1'b1, 32'h0);
    ahb_run(5);
    for (int i = 0; i < 5; i++)
      worst_waits = (r_waits[i] > worst_waits) ? r_waits[i] : worst_waits;
    if (r_error[0] || r_error[1] || r_rdata[1] != 32'hA1 || r_rdata[2] != 32'h3c || r_rdata[3] != 32'h1234_5678)
      fail($sformatf("back-to-back core accesses: %0d %0d %x %x %x", r_error[0], r_error[1], r_rdata[1], r_rdata[2], r_rdata[3]));
    $display("register checks done at %0t, most wait states %0d", $time, worst_waits);

    // TRAFFIC, NO HOLD
    make_bodies(60, 4, 90, 6);
    wait_traffic(40000);
    bus_read(12'h114, 32'(dropped_model));
    bus_read(12'h104, 32'd0);
    bus_read(12'h108, 32'h8888);
    bus_read(12'h10C, 32'hf0, 1'b0, 32'hf0);
    $display("traffic done at %0t: %0d bodies, %0d with errors, %0d beats, %0d dropped",
             $time, done_count, failed_done, total_beats, dropped_model);

    // TRAFFIC WITH BACKPRESSURE ON BOTH SIDES
    drain_rate  = 30;
    source_rate = 70;
    make_bodies(40, 4, 200, 0);
    wait_traffic(80000);
    drain_rate  = 100;
    source_rate = 100;
    bus_read(12'h108, 32'h8888);

    // HOLD
    set_hold(4'b0101);
    make_bodies(20, 2, 60, 0);
    wait_traffic(40000);
    foreach (bodies[i])
      if (i >= bodies.size() - 20 && hold_model[bodies[i].lane])
        fail("body opened on a held lane");
    set_hold(4'b0000);
    $display("hold and backpressure done at %0t", $time);

    // STATUS busy while a body sits in its lane
    drain_rate = 0;
    make_bodies(1, 1, 60, 0, 40);
    repeat (200) @(posedge clk);
    bus_read(12'h104, 32'h1, 1'b0, 32'hff);
    drain_rate = 100;
    wait_traffic(10000);
    bus_read(12'h104, 32'h0);

    // INTERRUPTS
    bus_write(12'h10C, 32'hff);
    bus_read(12'h10C, 32'h0);
    bus_write(12'h110, 32'h10);
    repeat (10) @(posedge hclk);
    if (irq)
      fail("irq high with nothing pending");
    make_bodies(1, 1, 10, 0);
    fork
      wait_traffic(10000);
      begin
        @(posedge eg_valid[0] & eg_last[0]);
        irq_rise = 0;
        while (!irq && irq_rise < 20) begin
          @(posedge hclk);
          irq_rise++;
        end
        if (!irq)
          fail("irq did not rise");
      end
    join
    bus_read(12'h10C, 32'h10, 1'b0, 32'hff);
    bus_write(12'h10C, 32'h10);
    repeat (6) @(posedge hclk);
    if (irq)
      fail("irq still high after W1C");
    bus_write(12'h110, 32'h0);
    $display("interrupt checks done at %0t, irq after %0d hclk edges", $time, irq_rise);

    // EAST CREDIT SATURATION
    @(posedge clk);
    for (int i = 0; i < 10; i++) begin
      force eg_credit = 4'b0010;
      @(posedge clk);
    end
    release eg_credit;
    bus_read(12'h108, 32'h88f8);

    // PACING, FOUR LANES AT FULL RATE
    // 40 beats of 16 bytes per lane; every lane must take a link word in every
    // cycle from its first word to its last.
    paced = 1'b1;
    clear_link_counts();
    make_round_robin(4, 40, 8'h40);
    wait_traffic(20000);
    for (int l = 0; l < 4; l++)
      if (link_words[l] != 160 || link_gaps(l) != 0)
        fail($sformatf("paced source, lane %0d: %0d words with %0d gaps", l, link_words[l], link_gaps(l)));
    $display("paced source, four lanes: gaps %0d %0d %0d %0d over %0d cycles",
             link_gaps(0), link_gaps(1), link_gaps(2), link_gaps(3), link_end[0] - link_start[0] + 1);

    // PACING, ONE SLOW LANE
    // Lane 0 takes about two bytes per cycle. With the paced source the other
    // lanes keep full rate; with the free source they are held back.
    u_dut.u_lane0.byte_limit = 8;
    clear_link_counts();
    make_round_robin(4, 40, 8'h50);
    wait_traffic(40000);
    for (int l = 1; l < 4; l++)
      if (link_gaps(l) != 0)
        fail($sformatf("paced source, lane %0d held back by a slow lane: %0d gaps", l, link_gaps(l)));
    if (link_gaps(0) == 0)
      fail("slow lane took a word in every cycle");
    $display("paced source, lane 0 slow: gaps %0d %0d %0d %0d", link_gaps(0), link_gaps(1), link_gaps(2), link_gaps(3));
    paced = 1'b0;
    clear_link_counts();
    make_round_robin(4, 40, 8'h60);
    wait_traffic(40000);
    if (link_gaps(1) + link_gaps(2) + link_gaps(3) == 0)
      fail("free source not held back by a slow lane");
    $display("free source, lane 0 slow: gaps %0d %0d %0d %0d", link_gaps(0), link_gaps(1), link_gaps(2), link_gaps(3));
    u_dut.u_lane0.byte_limit = 4096;

    // PACING, HOLD WRITTEN WHILE BODIES OPEN
    paced = 1'b1;
    make_bodies(150, 4, 40, 0);
    fork
      wait_traffic(60000);
      begin
        repeat (60) begin
          repeat ($urandom % 30) @(posedge hclk);
          set_hold(4'($urandom));
        end
        set_hold(4'h0);
      end
    join
    $display("paced source with HOLD writes: %0d first beats opened on in_lane, %0d of them in a HOLD write cycle",
             opened_first, hold_write_opens);

    // PACING, EVERY FREE LANE HELD
    // Bodies open on lanes 0 and 1 only, and once every lane is held the open
    // bodies still finish while in_open stays low.
    set_hold(4'hc);
    first_body = bodies.size();
    make_bodies(12, 4, 240, 0, 160);
    repeat (100) @(posedge clk);
    set_hold(4'hf);
    repeat (600) begin
      @(posedge clk);
      if (in_open)
        fail("in_open high while every lane is held");
    end
    if (u_dut.u_dispatch.open_q != 4'd0)
      fail("open bodies did not finish while every lane was held");
    if (source.size() == 0)
      fail("no body left waiting for a lane");
    for (int i = first_body; i < bodies.size(); i++)
      if (bodies[i].lane > 1)
        fail("body opened on a held lane");
    set_hold(4'h0);
    wait_traffic(40000);
    paced = 1'b0;
    $display("pacing checks done at %0t: %0d paced offers", $time, paced_offers);


    // CORE RESET ALONE IN MID-TRAFFIC
    make_bodies(40, 4, 120, 0);
    repeat (300) @(posedge clk);
    fork
      pulse_core_reset(16);
      begin
        repeat (4) @(posedge hclk);
        bus_read(12'h100, 32'd0, 1'b1);
        bus_read(12'h004, 32'h1234_5678);
        bus_read(12'h008, 32'd1);
      end
    join
    clear_model();
    wait_core_up();
    bus_read(12'h108, 32'h8888);
    bus_read(12'h10C, 32'd0);
    bus_read(12'h104, 32'd0);
    bus_read(12'h114, 32'd0);
    bus_read(12'h100, 32'hf);
    dropped_model = 0;
    paced = 1'b1;
    make_bodies(2, 2, 40, 0);
    repeat (200) @(posedge clk);
    if (in_open || u_dut.u_dispatch.open_q != 4'd0 || eg_valid != 4'd0)
      fail("in_open high or a body opened while every lane is held after reset");
    set_hold(4'h0);
    wait_traffic(10000);
    paced = 1'b0;
    make_bodies(30, 4, 90, 0);
    wait_traffic(40000);
    $display("core reset alone done at %0t", $time);

    // BUS RESET ALONE IN MID-TRAFFIC, WITH A CORE ACCESS IN FLIGHT
    set_hold(4'h8);
    bus_write(12'h110, 32'hff);
    make_bodies(40, 3, 120, 0);
    repeat (200) @(posedge clk);
    fork
      begin
        set_transfer(0, 12'h508, 1'b1, 32'h55);
        set_transfer(1, 12'h508, 1'b0, 0);
        ahb_run(2);
      end
      begin
        repeat (3) @(posedge hclk);
        pulse_bus_reset(4);
      end
    join
    // the first cycle after hresetn
    set_transfer(0, 12'h004, 1'b0, 0);
    set_transfer(1, 12'h110, 1'b0, 0);
    set_transfer(2, 12'h100, 1'b0, 0);
    ahb_run(3);
    if (r_error[0] || r_rdata[0] != 0 || r_error[1] || r_rdata[1] != 32'hff)
      fail("first accesses after a bus reset alone");
    if (r_error[2] || r_rdata[2] != 32'h8)
      fail("HOLD not kept by a bus reset");
    wait_traffic(40000);
    bus_write(12'h110, 32'h0);
    bus_write(12'h10C, 32'hff);
    $display("bus reset alone done at %0t", $time);

    // RESETS IN EVERY CYCLE OF A CORE ACCESS
    for (int k = 0; k < 14; k++)
      reset_sweep_step(k);
    bus_read(12'h100, 32'hf);
    set_hold(4'h0);
    make_bodies(20, 4, 60, 0);
    wait_traffic(40000);
    $display("reset sweep done at %0t: writes under a bus reset %0d done, %0d not done", $time, writes_done, writes_lost);

    if (errors == 0)
      $display("PASS tb_dse_top: %0d bodies, %0d beats", done_count, total_beats);
    else
      $display("FAIL tb_dse_top: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(400_000_000);
    $display("FAIL tb_dse_top: watchdog");
    $finish;
  end

endmodule
