`timescale 1ns/1ps

module dse_tb;
  import dse_tb_pkg::*;

  // CLOCKS AND RESETS
  logic clk;
  logic hclk;
  logic rst_n;
  wire  hresetn;
  real  period_ns;
  real  hclk_period;
  real  hclk_phase;

  // WEST
  wire         in_valid;
  wire         in_ready;
  wire [3:0]   in_room;
  wire         in_open;
  wire [1:0]   in_lane;
  wire [127:0] in_data;
  wire [15:0]  in_keep;
  wire         in_first;
  wire         in_last;
  wire [7:0]   in_tag;
  wire [1:0]   in_format;

  // EAST
  wire [3:0]  eg_valid;
  wire [63:0] eg_data;
  wire [7:0]  eg_keep;
  wire [31:0] eg_match;
  wire [3:0]  eg_last;
  wire [3:0]  eg_error;
  wire [31:0] eg_tag;
  wire [3:0]  eg_credit;

  // SOUTH
  wire        hsel;
  wire [11:0] haddr;
  wire [1:0]  htrans;
  wire        hwrite;
  wire [2:0]  hsize;
  wire [31:0] hwdata;
  wire        hready;
  wire        hreadyout;
  wire        hresp;
  wire [31:0] hrdata;
  wire        irq;
  logic       scan_en;
  logic [25:0] scan_in;
  wire [25:0] scan_out;

  dse_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_room   (in_room),
    .in_open   (in_open),
    .in_lane   (in_lane),
    .in_data   (in_data),
    .in_keep   (in_keep),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_tag    (in_tag),
    .in_format (in_format),
    .eg_valid  (eg_valid),
    .eg_data   (eg_data),
    .eg_keep   (eg_keep),
    .eg_match  (eg_match),
    .eg_last   (eg_last),
    .eg_error  (eg_error),
    .eg_tag    (eg_tag),
    .eg_credit (eg_credit),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .irq       (irq),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  dse_tb_source u_source (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_room   (in_room),
    .in_open   (in_open),
    .in_lane   (in_lane),
    .in_data   (in_data),
    .in_keep   (in_keep),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_tag    (in_tag),
    .in_format (in_format)
  );

  dse_tb_sink #(.CHANNEL(0)) u_sink0 (
    .clk(clk), .rst_n(rst_n), .eg_valid(eg_valid[0]), .eg_data(eg_data[15:0]), .eg_keep(eg_keep[1:0]),
    .eg_match(eg_match[7:0]), .eg_last(eg_last[0]), .eg_error(eg_error[0]), .eg_tag(eg_tag[7:0]),
    .eg_credit(eg_credit[0])
  );

  dse_tb_sink #(.CHANNEL(1)) u_sink1 (
    .clk(clk), .rst_n(rst_n), .eg_valid(eg_valid[1]), .eg_data(eg_data[31:16]), .eg_keep(eg_keep[3:2]),
    .eg_match(eg_match[15:8]), .eg_last(eg_last[1]), .eg_error(eg_error[1]), .eg_tag(eg_tag[15:8]),
    .eg_credit(eg_credit[1])
  );

  dse_tb_sink #(.CHANNEL(2)) u_sink2 (
    .clk(clk), .rst_n(rst_n), .eg_valid(eg_valid[2]), .eg_data(eg_data[47:32]), .eg_keep(eg_keep[5:4]),
    .eg_match(eg_match[23:16]), .eg_last(eg_last[2]), .eg_error(eg_error[2]), .eg_tag(eg_tag[23:16]),
    .eg_credit(eg_credit[2])
  );

  dse_tb_sink #(.CHANNEL(3)) u_sink3 (
    .clk(clk), .rst_n(rst_n), .eg_valid(eg_valid[3]), .eg_data(eg_data[63:48]), .eg_keep(eg_keep[7:6]),
    .eg_match(eg_match[31:24]), .eg_last(eg_last[3]), .eg_error(eg_error[3]), .eg_tag(eg_tag[31:24]),
    .eg_credit(eg_credit[3])
  );

  dse_tb_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .irq       (irq)
  );

  // CYCLE COUNT AND WATCHDOG
  int unsigned watchdog_cycles;
  bit checks_armed;
  int reset_low_cycles;
  int release_edges;
  bit release_ready;
  int west_stall_cycles;
  int west_stall_limit;
  int west_stall_longest;
  bit paced_watch;
  int ready_low_cycles;
  bit finishing;

  always @(posedge clk) begin
    cycle++;
    release_edges = rst_n ? release_edges + 1 : 0;
    if (cycle > watchdog_cycles && !finishing) begin
      miss($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (sink_current(channel) >= 0) begin
          note($sformatf("channel %0d: %0d bodies waiting, current %s at byte %0d", channel,
                         channel_queue[channel].size(), dispatch_text(sink_current(channel)), sink_position(channel)));
        end else if (channel_queue[channel].size() != 0) begin
          note($sformatf("channel %0d: %0d bodies waiting, next %s with no beat out", channel,
                         channel_queue[channel].size(), dispatch_text(channel_queue[channel][0])));
        end
      end
      note($sformatf("source: %0d of %0d beats sent", u_source.position, u_source.order_count));
      finish_run();
    end
  end

  // RESET AND STALL CHECKS
  // in_ready is gated by the synchronizer, which asserts at once. The east register takes its reset
  // through the register tree, so eg_valid is judged from the fifth cycle of a reset on.
  always @(negedge clk) begin
    if (!rst_n) begin
      reset_low_cycles++;
    end else begin
      reset_low_cycles = 0;
    end
    // The core leaves reset at the fifth clk edge after rst_n rises (two synchronizer and two
    // distribution edges), and in_ready may rise only from then on.
    if (checks_armed && rst_n && release_edges >= 1 && release_edges <= 4 && in_ready) begin
      miss($sformatf("in_ready high %0d clk edges after rst_n rose", release_edges));
    end
    release_ready = rst_n && (release_ready || in_ready);
    if (checks_armed && rst_n && release_edges == 8 && !release_ready) begin
      miss("in_ready still low 8 clk edges after rst_n rose");
    end
    if (checks_armed && reset_low_cycles > 0 && in_ready) begin
      miss($sformatf("in_ready high in cycle %0d of rst_n low", reset_low_cycles));
    end
    if (checks_armed && reset_low_cycles > 0 && (in_room != 4'd0 || in_open)) begin
      miss($sformatf("in_room %b in_open %b in cycle %0d of rst_n low", in_room, in_open, reset_low_cycles));
    end
    if (checks_armed && rst_n && release_edges >= 1 && release_edges <= 4 && (in_room != 4'd0 || in_open)) begin
      miss($sformatf("in_room %b in_open %b %0d clk edges after rst_n rose", in_room, in_open, release_edges));
    end

    // A source that keeps the pacing rules never finds in_ready low once the core is out of reset
    if (paced_watch && rst_n && release_ready && !in_ready) begin
      ready_low_cycles++;
      if (ready_low_cycles <= 3) begin
        miss("in_ready low in a paced run");
      end
    end
    if (checks_armed && reset_low_cycles > 4) begin
      if (eg_valid != 4'd0) begin
        miss($sformatf("eg_valid %b in the %0dth cycle of rst_n low", eg_valid, reset_low_cycles));
      end
    end
    if (rst_n && in_valid && !in_ready) begin
      west_stall_cycles++;
      if (west_stall_cycles > west_stall_longest) begin
        west_stall_longest = west_stall_cycles;
      end
      if (west_stall_limit > 0 && west_stall_cycles == west_stall_limit) begin
        miss($sformatf("the west stream has waited %0d cycles for in_ready", west_stall_limit));
      end
    end else begin
      west_stall_cycles = 0;
    end
  end

  // SINK ACCESS
  function automatic void set_policy(int channel, int policy, int percent);
    case (channel)
      0: begin u_sink0.policy = policy; u_sink0.credit_percent = percent; end
      1: begin u_sink1.policy = policy; u_sink1.credit_percent = percent; end
      2: begin u_sink2.policy = policy; u_sink2.credit_percent = percent; end
      default: begin u_sink3.policy = policy; u_sink3.credit_percent = percent; end
    endcase
  endfunction

  function automatic void set_credit_gap(int channel, int gap);
    case (channel)
      0: begin u_sink0.policy = 3; u_sink0.credit_gap = gap; end
      1: begin u_sink1.policy = 3; u_sink1.credit_gap = gap; end
      2: begin u_sink2.policy = 3; u_sink2.credit_gap = gap; end
      default: begin u_sink3.policy = 3; u_sink3.credit_gap = gap; end
    endcase
  endfunction

  function automatic void set_all_policies(int policy, int percent);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      set_policy(channel, policy, percent);
    end
  endfunction

  function automatic int sink_buffered(int channel);
    case (channel)
      0: return u_sink0.buffered;
      1: return u_sink1.buffered;
      2: return u_sink2.buffered;
      default: return u_sink3.buffered;
    endcase
  endfunction

  function automatic int sink_current(int channel);
    case (channel)
      0: return u_sink0.current;
      1: return u_sink1.current;
      2: return u_sink2.current;
      default: return u_sink3.current;
    endcase
  endfunction

  function automatic int sink_position(int channel);
    case (channel)
      0: return u_sink0.position;
      1: return u_sink1.position;
      2: return u_sink2.position;
      default: return u_sink3.position;
    endcase
  endfunction

  function automatic int sink_changed(int channel);
    case (channel)
      0: return u_sink0.changed_flags;
      1: return u_sink1.changed_flags;
      2: return u_sink2.changed_flags;
      default: return u_sink3.changed_flags;
    endcase
  endfunction

  function automatic realtime sink_terminal_time(int channel);
    case (channel)
      0: return u_sink0.first_terminal_time;
      1: return u_sink1.first_terminal_time;
      2: return u_sink2.first_terminal_time;
      default: return u_sink3.first_terminal_time;
    endcase
  endfunction

  function automatic void set_sinks(bit armed, bit spurious);
    u_sink0.armed = armed;
    u_sink1.armed = armed;
    u_sink2.armed = armed;
    u_sink3.armed = armed;
    u_sink0.spurious = spurious;
    u_sink1.spurious = spurious;
    u_sink2.spurious = spurious;
    u_sink3.spurious = spurious;
  endfunction

  function automatic void give_credits(int channel, int count);
    case (channel)
      0: u_sink0.single_credits = count;
      1: u_sink1.single_credits = count;
      2: u_sink2.single_credits = count;
      default: u_sink3.single_credits = count;
    endcase
  endfunction

  function automatic int sink_tightest_credit(int channel);
    case (channel)
      0: return u_sink0.tightest_credit;
      1: return u_sink1.tightest_credit;
      2: return u_sink2.tightest_credit;
      default: return u_sink3.tightest_credit;
    endcase
  endfunction

  function automatic int sink_last_latency(int channel);
    case (channel)
      0: return u_sink0.last_latency;
      1: return u_sink1.last_latency;
      2: return u_sink2.last_latency;
      default: return u_sink3.last_latency;
    endcase
  endfunction

  function automatic int sink_late_misses(int channel);
    case (channel)
      0: return u_sink0.late_misses;
      1: return u_sink1.late_misses;
      2: return u_sink2.late_misses;
      default: return u_sink3.late_misses;
    endcase
  endfunction

  function automatic void send_extra_credits(int channel, int count);
    case (channel)
      0: u_sink0.extra_credits = count;
      1: u_sink1.extra_credits = count;
      2: u_sink2.extra_credits = count;
      default: u_sink3.extra_credits = count;
    endcase
  endfunction

  // BASIC STEPS
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_core_ready();
    logic [31:0] value;
    for (int poll = 0; poll < 64; poll++) begin
      u_ahb.read(BRIDGE, value);
      if (value[0] == 1'b0) begin
        return;
      end
    end
    miss("BRIDGE still shows the core in reset after 64 reads");
  endtask

  // HOLD writes. While one is on its way, only the bits set before and after are sure.
  task automatic write_hold(logic [3:0] value);
    hold_sure = hold_model & value;
    u_ahb.write(HOLD, {28'h0, value});
    hold_model = value;
    cycles(1);
    hold_sure = value;
    u_source.settle_waiting();
  endtask

  // Software's start: the tables of the given automata, then every lane released
  task automatic open_lanes(logic [3:0] tables);
    u_ahb.read_check(HOLD, 32'hF, "HOLD after rst_n");
    if (tables != 4'h0) begin
      load_tables(tables);
    end
    write_hold(4'h0);
  endtask

  // Both resets from time zero, the core's released unless the run keeps it
  task automatic power_up(bit release_core);
    rst_n = 1'b0;
    fork
      u_ahb.bus_reset(6);
    join_none
    cycles(8);
    set_sinks(1, 0);
    checks_armed = 1;
    cycles(16);
    u_ahb.armed = 1;
    if (release_core) begin
      @(negedge clk);
      rst_n = 1'b1;
      wait_core_ready();
      cycles(4);
    end
  endtask

  // Tables, with staging words written only where they change. Rows of states that no row leads
  // to from state 0 are skipped, because the automaton never reads them and each write costs a
  // bridge transfer.
  task automatic load_tables(logic [3:0] mask);
    logic [127:0] file_stage;
    logic [7:0] successor [CHANNELS][256][16];
    bit reachable [CHANNELS][256];
    logic [11:0] addr;
    logic [31:0] data;
    int automaton;
    int target;
    int row;
    int writes;
    int rows;
    int unsigned start;
    bit grown;

    // states reachable from state 0
    file_stage = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int state = 0; state < 256; state++) begin
        reachable[channel][state] = state == 0;
        for (int entry = 0; entry < 16; entry++) begin
          successor[channel][state][entry] = '0;
        end
      end
    end
    for (int line = 0; line < table_count; line++) begin
      addr = table_mem[line][43:32];
      data = table_mem[line][31:0];
      if (addr >= scan_register(STAGE0) && addr <= scan_register(STAGE0 + 8'hC)) begin
        file_stage[32 * ((addr - scan_register(STAGE0)) / 4) +: 32] = data;
      end else if (addr == scan_register(COMMIT) && data[10:8] >= 3'd3) begin
        for (int entry = 0; entry < 8; entry++) begin
          successor[data[13:12]][data[7:0]][8 * (data[10:8] - 3) + entry] = file_stage[16 * entry +: 8];
        end
      end
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      grown = 1;
      while (grown) begin
        grown = 0;
        for (int state = 0; state < 256; state++) begin
          if (reachable[channel][state]) begin
            for (int entry = 0; entry < 16; entry++) begin
              if (!reachable[channel][successor[channel][state][entry]]) begin
                reachable[channel][successor[channel][state][entry]] = 1;
                grown = 1;
              end
            end
          end
        end
      end
    end

    // writes
    start = cycle;
    writes = 0;
    rows = 0;
    file_stage = '0;
    for (int line = 0; line < table_count; line++) begin
      addr = table_mem[line][43:32];
      data = table_mem[line][31:0];
      if (addr >= scan_register(STAGE0) && addr <= scan_register(STAGE0 + 8'hC)) begin
        file_stage[32 * ((addr - scan_register(STAGE0)) / 4) +: 32] = data;
      end else if (addr == scan_register(COMMIT)) begin
        automaton = int'(data[13:12]);
        target = int'(data[10:8]);
        row = int'(data[7:0]);
        if (mask[automaton] && (target <= 2 || reachable[automaton][row])) begin
          rows += int'(target == 3);
          for (int word = 0; word < 4; word++) begin
            if (stage_model[32 * word +: 32] !== file_stage[32 * word +: 32]) begin
              u_ahb.queue_write(scan_register(STAGE0 + 8'(4 * word)), file_stage[32 * word +: 32]);
              stage_model[32 * word +: 32] = file_stage[32 * word +: 32];
              writes++;
            end
          end
          u_ahb.queue_write(addr, data);
          commit_model(data);
          writes++;
        end
      end else begin
        miss($sformatf("tables.hex line %0d writes %03h, which is not a table register", line, addr));
      end
    end
    u_ahb.wait_all();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (mask[channel]) begin
        table_loaded[channel] = 1;
        table_pristine[channel] = 1;
        keep_loaded_tables(channel);
      end
    end
    note($sformatf("tables of automata %b loaded with %0d writes (%0d reachable rows) in %0d cycles", mask, writes,
                   rows, cycle - start));
  endtask

  // Random tables over sixteen states whose numbers use every state bit, so that each entry, each
  // flag bit and each bit of the state loop can show at the east edge. The maps give every byte a
  // random class and every class pair a random pair class.
  task automatic load_random_tables(logic [3:0] mask, int unsigned seed);
    logic [7:0] states [16];
    logic [127:0] word;
    logic [27:0] map;
    logic [3:0] flags0;
    logic [3:0] flags1;
    logic [31:0] command;
    int unsigned random_state;
    int writes;
    int unsigned start;

    states = '{8'h00, 8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80, 8'hFF, 8'h5A, 8'hA5, 8'h3C,
               8'hC3, 8'h0F, 8'hF0};
    random_state = seed;
    writes = 0;
    start = cycle;
    for (int automaton = 0; automaton < CHANNELS; automaton++) begin
      if (!mask[automaton]) begin
        continue;
      end

      // byte-class maps and pair-class map
      for (int target = 0; target < 3; target++) begin
        for (int address = 0; address < 64; address++) begin
          map = '0;
          for (int field = 0; field < 4; field++) begin
            map[7 * field +: 4] = 4'(random_below(random_state, 16));
          end
          word = {100'h0, map};
          if (stage_model[31:0] !== word[31:0]) begin
            u_ahb.queue_write(scan_register(STAGE0), word[31:0]);
            stage_model[31:0] = word[31:0];
            writes++;
          end
          command = {18'h0, 2'(automaton), 1'b0, 3'(target), 8'(address)};
          u_ahb.queue_write(scan_register(COMMIT), command);
          commit_model(command);
          writes++;
        end
      end

      // transition rows of the sixteen states, flags on about one byte in four
      for (int state = 0; state < 16; state++) begin
        for (int target = 3; target < 5; target++) begin
          for (int entry = 0; entry < 8; entry++) begin
            flags0 = 4'(random_below(random_state, 16)) & 4'(random_below(random_state, 16));
            flags1 = 4'(random_below(random_state, 16)) & 4'(random_below(random_state, 16));
            word[16 * entry +: 16] = {flags1, flags0, states[random_below(random_state, 16)]};
          end
          for (int stage = 0; stage < 4; stage++) begin
            if (stage_model[32 * stage +: 32] !== word[32 * stage +: 32]) begin
              u_ahb.queue_write(scan_register(STAGE0 + 8'(4 * stage)), word[32 * stage +: 32]);
              stage_model[32 * stage +: 32] = word[32 * stage +: 32];
              writes++;
            end
          end
          command = {18'h0, 2'(automaton), 1'b0, 3'(target), states[state]};
          u_ahb.queue_write(scan_register(COMMIT), command);
          commit_model(command);
          writes++;
        end
      end
    end
    u_ahb.wait_all();
    note($sformatf("random tables in automata %b with %0d writes in %0d cycles", mask, writes, cycle - start));
  endtask

  // Core write and read pairs across the release of rst_n. A transfer whose address phase comes
  // more than four hclk cycles after the release must be answered OKAY, because core_down falls
  // after two synchronizer edges and one register. Every read must return the last write taken.
  task automatic release_core_at(realtime release_time, string label);
    int ids [$];
    int id;
    int first_okay;
    bit okay;
    logic [7:0] written;
    realtime phase;

    if (release_time - 2.0 * hclk_period > $realtime) begin
      #(release_time - 2.0 * hclk_period - $realtime);
    end
    for (int pair = 0; pair < 6; pair++) begin
      ids.push_back(u_ahb.post_write(IRQ_ENABLE, 32'(8'h11 * (pair + 1)), ANY));
      ids.push_back(u_ahb.post_read(IRQ_ENABLE, ANY));
    end
    if (release_time > $realtime) begin
      #(release_time - $realtime);
    end
    rst_n = 1'b1;
    u_ahb.wait_done(ids[$]);

    first_okay = -1;
    written = 8'h00;
    foreach (ids[index]) begin
      id = ids[index];
      if (u_ahb.response_abandoned(id)) begin
        continue;
      end
      okay = !u_ahb.response_error(id);
      phase = u_ahb.response_address_time(id) - release_time;
      if (okay && first_okay < 0) begin
        first_okay = index;
        note($sformatf("%s: first core transfer taken %0.2f hclk cycles after rst_n rose", label,
                       phase / hclk_period));
      end
      if (!okay && first_okay >= 0) begin
        miss($sformatf("%s: core transfer %0d answered ERROR after an OKAY one", label, index));
      end else if (!okay && phase > 4.0 * hclk_period) begin
        miss($sformatf("%s: core transfer %0d answered ERROR %0.2f hclk cycles after rst_n rose", label, index,
                       phase / hclk_period));
      end
      if (okay && index % 2 == 0) begin
        written = 8'(8'h11 * (index / 2 + 1));
      end else if (okay && u_ahb.response_data(id)[7:0] !== written) begin
        miss($sformatf("%s: IRQ_ENABLE reads %02h after rst_n, %02h written", label, u_ahb.response_data(id)[7:0],
                       written));
      end
    end
    if (first_okay < 0) begin
      miss($sformatf("%s: no core transfer taken after rst_n rose", label));
    end
    u_ahb.write(IRQ_ENABLE, 32'h0);
  endtask

  // A dispatched body by its tag and, where the set names it, its case
  function automatic string dispatch_text(int dispatch);
    int body;
    body = dispatch_body[dispatch];
    if (body >= 0 && body_name[body] != "") begin
      return $sformatf("tag %02h (%s)", dispatch_tag[dispatch], body_name[body]);
    end
    return $sformatf("tag %02h", dispatch_tag[dispatch]);
  endfunction

  // Traffic until every dispatched body has ended on its channel
  task automatic drain(int limit = 200000);
    int unsigned start;
    bit busy;
    start = cycle;
    forever begin
      busy = !u_source.finished || u_source.offered;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        busy |= channel_queue[channel].size() != 0 || sink_current(channel) >= 0;
      end
      if (!busy) begin
        break;
      end
      if (cycle - start > limit) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          if (channel_queue[channel].size() != 0 || sink_current(channel) >= 0) begin
            miss($sformatf("channel %0d still waits for %0d bodies after %0d cycles, %s", channel,
                           channel_queue[channel].size() + int'(sink_current(channel) >= 0), limit,
                           sink_current(channel) >= 0
                           ? $sformatf("current %s at byte %0d", dispatch_text(sink_current(channel)),
                                       sink_position(channel))
                           : $sformatf("next %s, no beat of it out", dispatch_text(channel_queue[channel][0]))));
          end
        end
        if (!u_source.finished) begin
          miss($sformatf("the source still has %0d of %0d beats to send", u_source.order_count - u_source.position,
                         u_source.order_count));
        end
        return;
      end
      cycles(1);
    end
    cycles(40);
  endtask

  task automatic send_set(bit serial, int flip, int gaps, bit lanes_checked, int first_body = 0, int bodies = -1);
    u_source.start(serial, flip, gaps, lanes_checked, first_body, bodies);
  endtask

  // REGISTER CHECKS
  // Both counts are the model's, which follows the lane's steps up to a failing one. A body made
  // by the bench has no model counts, so IN_BYTES is its length without an error and within it
  // after one.
  task automatic check_counts(int lane, int dispatch);
    logic [31:0] in_value;
    logic [31:0] out_value;
    int body;
    body = dispatch_body[dispatch];
    u_ahb.read(lane_register(lane, IN_BYTES), in_value);
    u_ahb.read(lane_register(lane, OUT_BYTES), out_value);
    if (body_model_in[body] >= 0) begin
      if (int'(in_value) != body_model_in[body] || int'(out_value) != body_model_out[body]) begin
        miss($sformatf("lane %0d IN_BYTES %0d and OUT_BYTES %0d after tag %02h (code %0d), the model's %0d and %0d",
                       lane, in_value, out_value, dispatch_tag[dispatch], body_code[body], body_model_in[body],
                       body_model_out[body]));
      end
    end else if (body_code[body] == 0) begin
      if (int'(in_value) != body_in_bytes[body]) begin
        miss($sformatf("lane %0d IN_BYTES %0d after tag %02h, the body has %0d", lane, in_value,
                       dispatch_tag[dispatch], body_in_bytes[body]));
      end
    end else if (int'(in_value) > body_in_bytes[body]) begin
      miss($sformatf("lane %0d IN_BYTES %0d after tag %02h (code %0d), more than the body's %0d", lane, in_value,
                     dispatch_tag[dispatch], body_code[body], body_in_bytes[body]));
    end
    if (body_kind[body] != 2 && int'(out_value) != out_bytes[dispatch]) begin
      miss($sformatf("lane %0d OUT_BYTES %0d after tag %02h (code %0d), %0d bytes sent", lane, out_value,
                     dispatch_tag[dispatch], body_code[body], out_bytes[dispatch]));
    end else if (body_kind[body] == 2 && (int'(out_value) < out_bytes[dispatch] || int'(out_value) > body_bytes[body])) begin
      miss($sformatf("lane %0d OUT_BYTES %0d after tag %02h (code %0d), %0d bytes sent and %0d decoded by the model",
                     lane, out_value, dispatch_tag[dispatch], body_code[body], out_bytes[dispatch], body_bytes[body]));
    end
  endtask

  task automatic check_end_registers();
    logic [31:0] value;
    int dispatch;
    int body;
    u_ahb.read_check(STATUS, 32'h0, "STATUS");
    u_ahb.read_check(CREDITS, 32'h8888, "CREDITS", 32'hFFFF);
    u_ahb.read_check(IRQ_STATUS, {24'h0, irq_model}, "IRQ_STATUS", 32'hFF);
    u_ahb.read_check(DROPPED, dropped_model > 65535 ? 65535 : dropped_model, "DROPPED", 32'hFFFF);
    for (int lane = 0; lane < CHANNELS; lane++) begin
      u_ahb.read_check(lane_register(lane, BODY_COUNT), body_done_model[lane], $sformatf("lane %0d BODY_COUNT", lane));
      u_ahb.read_check(lane_register(lane, ERROR_COUNT), error_done_model[lane],
                       $sformatf("lane %0d ERROR_COUNT", lane));
      dispatch = last_dispatch[lane];
      if (dispatch >= 0 && ended[dispatch]) begin
        body = dispatch_body[dispatch];
        u_ahb.read_check(lane_register(lane, LANE_STATUS), {16'h0, 8'(dispatch_tag[dispatch]), 4'(body_code[body]), 4'h0},
                         $sformatf("lane %0d LANE_STATUS", lane), 32'hFFF1);
        check_counts(lane, dispatch);
      end
      check_block_counts(lane, 0);
      u_ahb.read(lane_register(lane, CREDIT_WAIT), value);
      note($sformatf("lane %0d: CREDIT_WAIT %0d", lane, value));
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      u_ahb.read_check(scan_register(MATCH_COUNT0 + 8'(4 * channel)), match_beats_model[channel],
                       $sformatf("MATCH_COUNT%0d", channel));
    end
    u_ahb.read_check(scan_register(SCAN_STATUS), 32'h0, "SCAN_STATUS", 32'hF);
  endtask

  // BLOCK_COUNT is exact where the model knows every body of the lane. HEADER_CYCLES also grows while
  // the decoder waits for input or token space, so the model's sum is a floor unless the run keeps
  // both away.
  task automatic check_block_counts(int lane, bit header_timed);
    logic [31:0] blocks;
    logic [31:0] header;
    string block_bound;
    string header_bound;
    block_bound = block_exact[lane] ? "exactly" : "at least";
    header_bound = header_timed ? "exactly" : "at least";
    u_ahb.read(lane_register(lane, BLOCK_COUNT), blocks);
    u_ahb.read(lane_register(lane, HEADER_CYCLES), header);
    note($sformatf("lane %0d: BLOCK_COUNT %0d and HEADER_CYCLES %0d, the model's %s %0d and %s %0d", lane, blocks,
                   header, block_bound, block_done_model[lane], header_bound, header_done_model[lane]));
    if (block_exact[lane] ? blocks != block_done_model[lane] : blocks < block_done_model[lane]) begin
      miss($sformatf("lane %0d BLOCK_COUNT %0d, the model's %s %0d", lane, blocks, block_bound,
                     block_done_model[lane]));
    end
    if (header_timed && !header_exact[lane]) begin
      miss($sformatf("lane %0d: the model gives no HEADER_CYCLES for some body, so it cannot be checked exactly", lane));
    end else if (header_timed ? header != header_done_model[lane] : header < header_done_model[lane]) begin
      miss($sformatf("lane %0d HEADER_CYCLES %0d, the model's %s %0d", lane, header, header_bound,
                     header_done_model[lane]));
    end
  endtask

  task automatic check_reset_values();
    u_ahb.read_check(HOLD, 32'hF, "HOLD");
    u_ahb.read_check(STATUS, 32'h0, "STATUS");
    u_ahb.read_check(CREDITS, 32'h8888, "CREDITS");
    u_ahb.read_check(IRQ_STATUS, 32'h0, "IRQ_STATUS");
    u_ahb.read_check(IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    u_ahb.read_check(DROPPED, 32'h0, "DROPPED");
    for (int lane = 0; lane < CHANNELS; lane++) begin
      u_ahb.read_check(lane_register(lane, LANE_INFO),
                       {16'h0001, 8'(dse_pkg::LANE_CREDITS), 8'(dse_pkg::ROB_DEPTH)},
                       $sformatf("lane %0d LANE_INFO", lane));
      for (int offset = 4; offset <= 8'h24; offset += 4) begin
        u_ahb.read_check(lane_register(lane, 8'(offset)), 32'h0, $sformatf("lane %0d offset %02h", lane, offset));
      end
    end
    u_ahb.read_check(scan_register(SCAN_STATUS), 32'h0, "SCAN_STATUS");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      u_ahb.read_check(scan_register(MATCH_COUNT0 + 8'(4 * channel)), 32'h0, $sformatf("MATCH_COUNT%0d", channel));
    end
  endtask

  // RATES
  function automatic void print_bodies();
    int body;
    real rate;
    for (int dispatch = 0; dispatch < dispatch_count; dispatch++) begin
      body = dispatch_body[dispatch];
      if (body < 0 || !ended[dispatch]) begin
        continue;
      end
      rate = 0.0;
      if (out_bytes[dispatch] > 0 && last_data_cycle[dispatch] > first_data_cycle[dispatch]) begin
        rate = real'(out_bytes[dispatch]) / real'(last_data_cycle[dispatch] - first_data_cycle[dispatch] + 1);
      end
      $display("BODY tag %02h lane %0d format %0d code %0d: %0d in, %0d out, first byte %0d cycles after the first beat, %0.3f bytes per cycle",
               dispatch_tag[dispatch], dispatch_lane[dispatch], body_format[body], body_code[body],
               body_in_bytes[body], out_bytes[dispatch],
               out_bytes[dispatch] > 0 ? int'(first_data_cycle[dispatch] - dispatch_cycle[dispatch]) : -1, rate);
    end
  endfunction

  function automatic int trace_sum(int channel, int unsigned from_cycle, int unsigned to_cycle);
    int total;
    total = 0;
    for (int unsigned index = from_cycle; index <= to_cycle; index++) begin
      if (index >= trace_base && index - trace_base < TRACE_CYCLES) begin
        total += trace_bytes[channel][index - trace_base];
      end
    end
    return total;
  endfunction

  function automatic int sink_lowest_credits(int channel);
    case (channel)
      0: return u_sink0.lowest_credits;
      1: return u_sink1.lowest_credits;
      2: return u_sink2.lowest_credits;
      default: return u_sink3.lowest_credits;
    endcase
  endfunction

  // Window from the cycle after the last channel passes its body's first 1,024 bytes to the cycle
  // before the first channel sends its body's last data byte. Both events are seen at the east edge,
  // where they arrive LANE_TO_EAST cycles after the lane output register, so the lane-side window
  // is printed beside the east one. dse_top stops the run if any beat takes another latency.
  function automatic real window_rate(int first_dispatch, string label, bit figure);
    int unsigned window_start;
    int unsigned window_end;
    int unsigned warm_cycles;
    int dispatch;
    int bytes;
    int total;
    int length;
    window_start = 0;
    window_end = '1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      dispatch = -1;
      for (int index = first_dispatch; index < dispatch_count; index++) begin
        if (dispatch_lane[index] == channel) begin
          dispatch = index;
          break;
        end
      end
      if (dispatch < 0 || warm_cycle[dispatch] == 0 || !ended[dispatch]) begin
        miss($sformatf("%s: channel %0d has no body of 1,024 bytes or more", label, channel));
        return 0.0;
      end
      warm_cycles = warm_cycle[dispatch] - first_data_cycle[dispatch] + 1;
      $display("WARMUP %s channel %0d tag %02h: first byte %0d cycles after the first beat, bytes 1 to 1,024 in %0d cycles, %0.4f bytes per cycle",
               label, channel, dispatch_tag[dispatch], first_data_cycle[dispatch] - dispatch_cycle[dispatch],
               warm_cycles, real'(trace_sum(channel, first_data_cycle[dispatch], warm_cycle[dispatch]))
                            / real'(warm_cycles));
      if (warm_cycle[dispatch] + 1 > window_start) begin
        window_start = warm_cycle[dispatch] + 1;
      end
      if (last_data_cycle[dispatch] - 1 < window_end) begin
        window_end = last_data_cycle[dispatch] - 1;
      end
    end
    if (window_end <= window_start) begin
      miss($sformatf("%s: empty window, cycles %0d to %0d", label, window_start, window_end));
      return 0.0;
    end
    length = int'(window_end - window_start + 1);
    total = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      bytes = trace_sum(channel, window_start, window_end);
      total += bytes;
      $display("RATE %s channel %0d: %0d bytes in %0d cycles, %0.4f bytes per cycle", label, channel, bytes,
               length, real'(bytes) / real'(length));
    end
    $display("WINDOW %s: east cycles %0d to %0d, lane cycles %0d to %0d (latency %0d), %0d cycles, %0d bytes, %0.4f bytes per cycle",
             label, window_start - trace_base, window_end - trace_base, window_start - trace_base - LANE_TO_EAST,
             window_end - trace_base - LANE_TO_EAST, LANE_TO_EAST, length, total, real'(total) / real'(length));
    if (figure) begin
      $display("FIGURE bytes_per_cycle %0.4f", real'(total) / real'(length));
    end
    return real'(total) / real'(length);
  endfunction

  // END OF RUN
  function automatic void finish_run();
    finishing = 1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (sink_late_misses(channel) > 3) begin
        note($sformatf("channel %0d: %0d beats spent a credit too early, three of them printed", channel,
                       sink_late_misses(channel)));
      end
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d misses, the first at %s", run_name, error_count, first_miss);
    end
    $finish;
  endfunction

  `include "dse_tb_tests.svh"

  // START
  initial begin
    string test;
    real drift;

    cycle = 0;
    error_count = 0;
    first_miss = "";
    finishing = 0;
    checks_armed = 0;
    reset_low_cycles = 0;
    release_edges = 0;
    release_ready = 0;
    west_stall_cycles = 0;
    west_stall_limit = 0;
    west_stall_longest = 0;
    paced_watch = 0;
    ready_low_cycles = 0;
    watchdog_cycles = 400000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    trace_on = 0;
    trace_base = 0;
    stage_model = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      table_loaded[channel] = 0;
      table_pristine[channel] = 0;
    end
    clear_dispatch();
    clear_core_models();
    clk = 1'b0;
    hclk = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    test = "workload";
    void'($value$plusargs("test=%s", test));
    verbose = $test$plusargs("bodies");
    run_name = {"test=", test};
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));

    // hclk is twice the clk period. Most runs put its edges on the falling edges of clk, which
    // halves the simulator's time steps; the ahb and reset_min runs let it drift so that the
    // bridge sees every phase.
    drift = 0.0;
    case (test)
      "workload":     hclk_phase = 0.5 * period_ns;
      "blocks":       hclk_phase = 1.5 * period_ns;
      "corrupt":      hclk_phase = 0.5 * period_ns;
      "automata":     hclk_phase = 1.5 * period_ns;
      "backpressure": hclk_phase = 0.5 * period_ns;
      "ahb":          begin hclk_phase = 0.18; drift = 0.004; end
      "reset_core":   hclk_phase = 1.5 * period_ns;
      "reset_bus":    hclk_phase = 0.5 * period_ns;
      "reset_min":    begin hclk_phase = 0.66; drift = -0.006; end
      "credits":      hclk_phase = 0.5 * period_ns;
      default:        hclk_phase = 0.5 * period_ns;
    endcase
    hclk_period = 2.0 * period_ns * (1.0 + drift);
    u_ahb.quarter = hclk_period / 4.0;
    $display("RUN %s: clk %0.4f ns, hclk %0.4f ns from %0.3f ns", run_name, period_ns, hclk_period, hclk_phase);

    fork
      forever begin
        #(period_ns / 2.0) clk = ~clk;
      end
      begin
        #(hclk_phase);
        forever begin
          #(hclk_period / 2.0) hclk = ~hclk;
        end
      end
    join_none

    case (test)
      "workload":     test_workload();
      "blocks":       test_traffic("blocks", 0, 4'h0);
      "corrupt":      test_traffic("corrupt", 1, 4'h0);
      "automata":     test_automata();
      "backpressure": test_backpressure();
      "ahb":          test_ahb();
      "reset_core":   test_reset_core();
      "reset_bus":    test_reset_bus();
      "reset_min":    test_reset_min();
      "credits":      test_credits();
      default:        miss($sformatf("no test named %s", test));
    endcase
    finish_run();
  end

endmodule
