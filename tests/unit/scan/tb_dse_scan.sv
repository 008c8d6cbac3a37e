// Unit testbench of the scan partition against a cycle model of its automata and scan window.
`timescale 1ns / 100ps
module tb_dse_scan;

  localparam int LATENCY = 6;
  localparam int STATUS_WORD = 5;
  localparam int COUNT_WORD = 6;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [3:0]  in_valid = '0;
  logic [63:0] in_data = '0;
  logic [7:0]  in_keep = '0;
  logic [3:0]  in_last = '0;
  logic [3:0]  in_error = '0;
  logic [31:0] in_tag = '0;
  logic [3:0]  out_valid;
  logic [63:0] out_data;
  logic [7:0]  out_keep;
  logic [31:0] out_match;
  logic [3:0]  out_last;
  logic [3:0]  out_error;
  logic [31:0] out_tag;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [5:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        sts_ack;
  logic        sts_err;
  logic [31:0] sts_rdata;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = '0;
  logic [1:0]  scan_out;

  dse_scan dut (.*);

  // MODEL
  typedef struct packed {
    logic [15:0] data;
    logic [1:0]  keep;
    logic        last;
    logic        error;
    logic [7:0]  tag;
  } beat_t;

  typedef struct {
    int          due;
    beat_t       beat;
    logic [7:0]  match;
  } expect_t;

  logic [27:0]  byte0_map [4][64];
  logic [27:0]  byte1_map [4][64];
  logic [27:0]  pair_map [4][64];
  logic [255:0] transition [4][256];
  logic [127:0] stage_model;
  logic [7:0]   states [$];
  logic [7:0]   model_state [4];
  bit           model_open [4];
  int           last_beat [4];
  int unsigned  model_count [4];
  int           match_times [4][$];
  expect_t      expected [4][$];

  // STIMULUS OF THE NEXT CYCLE
  logic        rst_next;
  bit          beat_pending [4];
  beat_t       pending_beat [4];
  bit          cfg_pending;
  bit          cfg_next_we;
  logic [5:0]  cfg_next_addr;
  logic [31:0] cfg_next_wdata;
  logic [5:0]  cfg_addr_log;
  bit          cfg_we_log;
  int          commit_time [4];
  int          previous_beat [4];
  bit          previous_open [4];

  // REQUEST IN FLIGHT
  bit          cfg_waiting;
  int          cfg_issued;
  bit          cfg_expect_err;
  logic [31:0] cfg_expect_data;
  logic [31:0] cfg_answer_data;
  bit          cfg_answer_err;

  // RANDOM TRAFFIC
  bit    traffic_on;
  bit    stop_bodies [4];
  beat_t body [4][$];
  int    gap [4];

  int now = 0;
  int errors = 0;
  bit checking = 1'b0;

  // coverage of the cases the testbench must reach
  int cover_keep_pair;
  int cover_keep_single;
  int cover_keep_none_held;
  int cover_terminal;
  int cover_last_data;
  int cover_last_from_state;
  int cover_accepted [5];
  int cover_refused_target;
  int cover_refused_address;
  int cover_refused_busy;
  int cover_refused_same_cycle;
  int cover_beat_after_commit;
  int cover_status_busy;
  int cover_latency [5];

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", now, message);
    end
  endfunction

  function automatic logic [3:0] field(logic [27:0] word, logic [1:0] index);
    return word[7*index +: 4];
  endfunction

  function automatic void lookup(int channel, beat_t beat, logic [7:0] state,
                                 output logic [7:0] match, output logic [7:0] next);
    logic [3:0]  class0;
    logic [3:0]  class1;
    logic [3:0]  pair;
    logic [15:0] entry;
    class0 = field(byte0_map[channel][beat.data[7:2]], beat.data[1:0]);
    class1 = beat.keep[1] ? field(byte1_map[channel][beat.data[15:10]], beat.data[9:8]) : 4'd15;
    pair = field(pair_map[channel][{class0, class1[3:2]}], class1[1:0]);
    entry = transition[channel][state][16*pair +: 16];
    match = 8'd0;
    next = state;
    if (beat.keep[0]) begin
      match[3:0] = entry[11:8];
      next = entry[7:0];
    end
    if (beat.keep[1]) begin
      match[7:4] = entry[15:12];
    end
    if (beat.last) begin
      next = 8'd0;
    end
  endfunction

  function automatic bit model_busy(int channel);
    return model_open[channel] || last_beat[channel] >= now - (LATENCY - 1);
  endfunction

  // A counter read sees the beats whose flags were registered before the request was decoded.
  function automatic int unsigned model_count_now(int channel);
    int unsigned count;
    count = model_count[channel];
    foreach (match_times[channel][index]) begin
      if (match_times[channel][index] > now - (LATENCY - 1)) begin
        count--;
      end
    end
    return count;
  endfunction

  function automatic void model_beat(int channel, beat_t beat);
    expect_t item;
    logic [7:0] next;
    lookup(channel, beat, model_state[channel], item.match, next);
    if (beat.keep == 2'b11) cover_keep_pair++;
    if (beat.keep == 2'b01) cover_keep_single++;
    if (beat.keep == 2'b00 && !beat.last) cover_keep_none_held++;
    if (beat.keep == 2'b00 && beat.last) cover_terminal++;
    if (beat.keep != 2'b00 && beat.last) cover_last_data++;
    if (beat.last && model_state[channel] != 8'd0) cover_last_from_state++;
    if (commit_time[channel] == now - 1) cover_beat_after_commit++;
    model_state[channel] = next;
    item.due = now + LATENCY;
    item.beat = beat;
    expected[channel].push_back(item);
    model_open[channel] = !beat.last;
    last_beat[channel] = now;
    if (item.match != 8'd0) begin
      model_count[channel]++;
      match_times[channel].push_back(now);
    end
    while (match_times[channel].size() > 0 && match_times[channel][0] < now - LATENCY) begin
      void'(match_times[channel].pop_front());
    end
  endfunction

  function automatic void predict_request();
    int word;
    word = int'(cfg_next_addr);
    cfg_expect_err = 1'b0;
    cfg_expect_data = 32'd0;
    if (word <= 3) begin
      if (cfg_next_we) begin
        stage_model[32*word +: 32] = cfg_next_wdata;
      end else begin
        cfg_expect_data = stage_model[32*word +: 32];
      end
    end else if (word == 4) begin
      if (cfg_next_we) begin
        predict_commit();
      end
    end else if (word <= 9) begin
      if (cfg_next_we) begin
        cfg_expect_err = 1'b1;
      end else if (word == STATUS_WORD) begin
        for (int channel = 0; channel < 4; channel++) begin
          cfg_expect_data[channel] = model_busy(channel);
        end
        if (cfg_expect_data != 0) cover_status_busy++;
      end else begin
        cfg_expect_data = model_count_now(word - COUNT_WORD);
      end
    end else begin
      cfg_expect_err = 1'b1;
    end
  endfunction

  function automatic void predict_commit();
    logic [7:0] address;
    int target;
    int automaton;
    address = cfg_next_wdata[7:0];
    target = int'(cfg_next_wdata[10:8]);
    automaton = int'(cfg_next_wdata[13:12]);
    cfg_expect_err = 1'b1;
    if (target > 4) begin
      cover_refused_target++;
    end else if (target < 3 && address >= 64) begin
      cover_refused_address++;
    end else if (last_beat[automaton] == now && idle_before_now(automaton)) begin
      cover_refused_same_cycle++;
    end else if (model_busy(automaton)) begin
      cover_refused_busy++;
    end else begin
      cfg_expect_err = 1'b0;
      cover_accepted[target]++;
      commit_time[automaton] = now;
      case (target)
        0: byte0_map[automaton][address[5:0]] = stage_model[27:0];
        1: byte1_map[automaton][address[5:0]] = stage_model[27:0];
        2: pair_map[automaton][address[5:0]] = stage_model[27:0];
        3: transition[automaton][address][127:0] = stage_model;
        default: transition[automaton][address][255:128] = stage_model;
      endcase
    end
  endfunction

  // The automaton was idle apart from the beat of this very cycle.
  function automatic bit idle_before_now(int channel);
    return !previous_open[channel] && previous_beat[channel] < now - (LATENCY - 1);
  endfunction

  function automatic void drive();
    rst_n = rst_next;
    in_valid = '0;
    in_data = '0;
    in_keep = '0;
    in_last = '0;
    in_error = '0;
    in_tag = '0;
    for (int channel = 0; channel < 4; channel++) begin
      previous_beat[channel] = last_beat[channel];
      previous_open[channel] = model_open[channel];
      if (beat_pending[channel]) begin
        in_valid[channel] = 1'b1;
        in_data[16*channel +: 16] = pending_beat[channel].data;
        in_keep[2*channel +: 2] = pending_beat[channel].keep;
        in_last[channel] = pending_beat[channel].last;
        in_error[channel] = pending_beat[channel].error;
        in_tag[8*channel +: 8] = pending_beat[channel].tag;
        model_beat(channel, pending_beat[channel]);
        beat_pending[channel] = 1'b0;
      end
    end
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    if (cfg_pending) begin
      cfg_req = 1'b1;
      cfg_we = cfg_next_we;
      cfg_addr = cfg_next_addr;
      cfg_wdata = cfg_next_wdata;
      predict_request();
      cfg_waiting = 1'b1;
      cfg_issued = now;
      cfg_pending = 1'b0;
    end
  endfunction

  // OUTPUT CHECKS
  function automatic void check_outputs();
    expect_t item;
    for (int channel = 0; channel < 4; channel++) begin
      if (expected[channel].size() > 0 && expected[channel][0].due < now) begin
        fail($sformatf("channel %0d beat due at %0d never left", channel, expected[channel][0].due));
        void'(expected[channel].pop_front());
      end
      if (expected[channel].size() > 0 && expected[channel][0].due == now) begin
        item = expected[channel].pop_front();
        if (!out_valid[channel]
            || out_data[16*channel +: 16] != item.beat.data
            || out_keep[2*channel +: 2] != item.beat.keep
            || out_last[channel] != item.beat.last
            || out_error[channel] != item.beat.error
            || out_tag[8*channel +: 8] != item.beat.tag
            || out_match[8*channel +: 8] != item.match) begin
          fail($sformatf("channel %0d: got valid %b data %h keep %b match %h last %b error %b tag %h, expected data %h keep %b match %h last %b error %b tag %h",
                         channel, out_valid[channel], out_data[16*channel +: 16], out_keep[2*channel +: 2],
                         out_match[8*channel +: 8], out_last[channel], out_error[channel], out_tag[8*channel +: 8],
                         item.beat.data, item.beat.keep, item.match, item.beat.last, item.beat.error, item.beat.tag));
        end
      end else if (out_valid[channel] || out_data[16*channel +: 16] != 0 || out_keep[2*channel +: 2] != 0
                   || out_last[channel] || out_error[channel] || out_tag[8*channel +: 8] != 0
                   || out_match[8*channel +: 8] != 0) begin
        fail($sformatf("channel %0d: output where none is due (valid %b)", channel, out_valid[channel]));
      end
    end

    if (sts_ack) begin
      if (!cfg_waiting) begin
        fail("sts_ack without a request");
      end else begin
        if (now - cfg_issued < 1 || now - cfg_issued > 4) begin
          fail($sformatf("answer %0d cycles after the request", now - cfg_issued));
        end else begin
          cover_latency[now - cfg_issued]++;
        end
        if (sts_err != cfg_expect_err || sts_rdata != cfg_expect_data) begin
          fail($sformatf("request addr %0d we %b: got err %b data %h, expected err %b data %h",
                         cfg_addr_log, cfg_we_log, sts_err, sts_rdata, cfg_expect_err, cfg_expect_data));
        end
        cfg_answer_err = sts_err;
        cfg_answer_data = sts_rdata;
        cfg_waiting = 1'b0;
      end
    end else begin
      if (sts_err || sts_rdata != 0) begin
        fail("sts_err or sts_rdata without sts_ack");
      end
      if (cfg_waiting && now - cfg_issued > 4) begin
        fail("no answer within 4 cycles");
        cfg_waiting = 1'b0;
      end
    end
  endfunction

  // RANDOM BODIES
  function automatic void make_body(int channel);
    int bytes;
    logic [7:0] tag;
    bit error;
    bit terminal;
    beat_t beat;
    bytes = ($urandom_range(0, 9) == 0) ? 0 : $urandom_range(1, 40);
    tag = 8'($urandom);
    error = $urandom_range(0, 7) == 0;
    terminal = bytes == 0 || $urandom_range(0, 6) != 0;
    for (int index = 0; index < bytes; index += 2) begin
      beat.data = 16'($urandom);
      beat.keep = (index + 1 < bytes) ? 2'b11 : 2'b01;
      if (beat.keep == 2'b01) beat.data[15:8] = 8'd0;
      beat.last = !terminal && index + 2 >= bytes;
      beat.error = 1'b0;
      beat.tag = tag;
      body[channel].push_back(beat);
      if ($urandom_range(0, 19) == 0) begin
        beat = '{data: 16'd0, keep: 2'b00, last: 1'b0, error: 1'b0, tag: tag};
        body[channel].push_back(beat);
      end
    end
    if (terminal) begin
      beat = '{data: error ? 16'($urandom_range(1, 10)) : 16'd0, keep: 2'b00, last: 1'b1, error: error, tag: tag};
      body[channel].push_back(beat);
    end
  endfunction

  function automatic void generate_traffic();
    for (int channel = 0; channel < 4; channel++) begin
      if (beat_pending[channel]) continue;
      if (body[channel].size() == 0) begin
        if (gap[channel] > 0) begin
          gap[channel]--;
          continue;
        end
        if (stop_bodies[channel]) continue;
        make_body(channel);
      end
      if ($urandom_range(0, 7) == 0) continue;
      pending_beat[channel] = body[channel].pop_front();
      beat_pending[channel] = 1'b1;
      if (body[channel].size() == 0) begin
        gap[channel] = ($urandom_range(0, 3) == 0) ? $urandom_range(6, 24) : $urandom_range(0, 2);
      end
    end
  endfunction

  // STEPS AND REQUESTS
  task automatic step();
    @(negedge clk);
    now++;
    if (checking) begin
      check_outputs();
    end
    if (traffic_on) begin
      generate_traffic();
    end
    drive();
  endtask

  task automatic request(bit we, int word, logic [31:0] data);
    cfg_pending = 1'b1;
    cfg_next_we = we;
    cfg_next_addr = 6'(word);
    cfg_next_wdata = data;
    cfg_addr_log = 6'(word);
    cfg_we_log = we;
    step();
  endtask

  task automatic wait_answer();
    while (cfg_waiting) begin
      step();
    end
  endtask

  task automatic access(bit we, int word, logic [31:0] data);
    request(we, word, data);
    wait_answer();
  endtask

  task automatic expect_answer(bit err, string what);
    if (cfg_answer_err != err) begin
      fail($sformatf("%s: answer err %b, expected %b", what, cfg_answer_err, err));
    end
    if (cfg_expect_err != err) begin
      fail($sformatf("%s: the model predicts err %b, the test expects %b", what, cfg_expect_err, err));
    end
  endtask

  task automatic stage(logic [127:0] value, int words);
    for (int word = 0; word < words; word++) begin
      access(1'b1, word, value[32*word +: 32]);
    end
  endtask

  function automatic logic [31:0] commit_word(int automaton, int target, int address);
    return {18'd0, 2'(automaton), 1'b0, 3'(target), 8'(address)};
  endfunction

  task automatic commit(int automaton, int target, int address, logic [127:0] value);
    stage(value, target >= 3 ? 4 : 1);
    access(1'b1, 4, commit_word(automaton, target, address));
  endtask

  task automatic drain();
    for (int channel = 0; channel < 4; channel++) begin
      stop_bodies[channel] = 1'b1;
    end
    for (int cycles = 0; cycles < 2000; cycles++) begin
      step();
      if (body[0].size() == 0 && body[1].size() == 0 && body[2].size() == 0 && body[3].size() == 0
          && expected[0].size() == 0 && expected[1].size() == 0 && expected[2].size() == 0
          && expected[3].size() == 0) break;
    end
    traffic_on = 1'b0;
    for (int channel = 0; channel < 4; channel++) begin
      stop_bodies[channel] = 1'b0;
      gap[channel] = 0;
    end
    repeat (LATENCY + 1) step();
  endtask

  // TABLE CONTENTS
  function automatic logic [27:0] random_map_word(bit junk);
    logic [27:0] word;
    word = 28'($urandom);
    if (!junk) begin
      for (int index = 0; index < 4; index++) begin
        word[7*index+4 +: 3] = 3'd0;
      end
    end
    return word;
  endfunction

  function automatic logic [127:0] random_row_half();
    logic [127:0] half;
    for (int entry = 0; entry < 8; entry++) begin
      half[16*entry +: 8] = states[$urandom_range(0, states.size() - 1)];
      half[16*entry+8 +: 8] = ($urandom_range(0, 1) == 0) ? 8'd0 : 8'($urandom);
    end
    return half;
  endfunction

  task automatic load_tables();
    logic [127:0] value;
    states = '{8'd0, 8'd255};
    while (states.size() < 16) begin
      value[7:0] = 8'($urandom);
      if (!(value[7:0] inside {states})) states.push_back(value[7:0]);
    end
    for (int automaton = 0; automaton < 4; automaton++) begin
      for (int address = 0; address < 64; address++) begin
        for (int target = 0; target < 3; target++) begin
          value = {$urandom, $urandom, $urandom, 4'($urandom), random_map_word(address % 5 == 0)};
          commit(automaton, target, address, value);
          expect_answer(1'b0, "map load");
        end
      end
      foreach (states[index]) begin
        for (int target = 3; target < 5; target++) begin
          commit(automaton, target, states[index], random_row_half());
          expect_answer(1'b0, "row load");
        end
      end
    end
  endtask

  // DIRECTED TESTS
  task automatic test_registers();
    logic [31:0] value;
    int free_words [4] = '{10, 11, 31, 63};
    for (int word = 0; word < 4; word++) begin
      value = 32'($urandom);
      access(1'b1, word, value);
      expect_answer(1'b0, "STAGE write");
      access(1'b0, word, 0);
      if (cfg_answer_data != value) fail($sformatf("STAGE%0d reads %h", word, cfg_answer_data));
    end
    access(1'b0, 4, 0);
    expect_answer(1'b0, "COMMIT read");
    access(1'b0, STATUS_WORD, 0);
    expect_answer(1'b0, "SCAN_STATUS read");
    for (int word = STATUS_WORD; word <= 9; word++) begin
      access(1'b1, word, 32'hFFFF_FFFF);
      expect_answer(1'b1, "write to a read-only register");
    end
    foreach (free_words[index]) begin
      access(1'b0, free_words[index], 0);
      expect_answer(1'b1, "read of a free offset");
      access(1'b1, free_words[index], 32'hFFFF_FFFF);
      expect_answer(1'b1, "write to a free offset");
    end
  endtask

  task automatic test_bad_commits();
    logic [127:0] value;
    value = {4{32'hFFFF_FFFF}};
    stage(value, 4);
    for (int target = 5; target < 8; target++) begin
      access(1'b1, 4, commit_word(target - 5, target, 0));
      expect_answer(1'b1, "target above 4");
    end
    for (int target = 0; target < 3; target++) begin
      access(1'b1, 4, commit_word(target, target, 64));
      expect_answer(1'b1, "map address 64");
      access(1'b1, 4, commit_word(3 - target, target, 200));
      expect_answer(1'b1, "map address 200");
    end
  endtask

  // Pick a beat and a new table word whose flags differ from the old table's for that beat.
  task automatic distinct_change(int automaton, int target, output beat_t beat, output int address,
                                 output logic [127:0] value);
    logic [7:0]   old_match;
    logic [7:0]   new_match;
    logic [7:0]   next;
    logic [27:0]  saved_map;
    logic [255:0] saved_row;
    logic [3:0]   class0;
    logic [3:0]   class1;
    for (int attempt = 0; attempt < 10000; attempt++) begin
      beat = '{data: 16'($urandom), keep: 2'b11, last: 1'b1, error: 1'b0, tag: 8'($urandom)};
      value = (target >= 3) ? random_row_half() : {100'd0, random_map_word(1'b0)};
      lookup(automaton, beat, 8'd0, old_match, next);
      case (target)
        0: address = beat.data[7:2];
        1: address = beat.data[15:10];
        2: begin
          class0 = field(byte0_map[automaton][beat.data[7:2]], beat.data[1:0]);
          class1 = field(byte1_map[automaton][beat.data[15:10]], beat.data[9:8]);
          address = {class0, class1[3:2]};
        end
        default: address = 0;
      endcase
      saved_map = target == 0 ? byte0_map[automaton][address] : target == 1 ? byte1_map[automaton][address]
                  : pair_map[automaton][address];
      saved_row = transition[automaton][0];
      case (target)
        0: byte0_map[automaton][address] = value[27:0];
        1: byte1_map[automaton][address] = value[27:0];
        2: pair_map[automaton][address] = value[27:0];
        3: transition[automaton][0][127:0] = value;
        default: transition[automaton][0][255:128] = value;
      endcase
      lookup(automaton, beat, 8'd0, new_match, next);
      case (target)
        0: byte0_map[automaton][address] = saved_map;
        1: byte1_map[automaton][address] = saved_map;
        2: pair_map[automaton][address] = saved_map;
        default: transition[automaton][0] = saved_row;
      endcase
      if (new_match != old_match) return;
    end
    fail("no distinguishing table change found");
  endtask

  task automatic test_commit_timing();
    beat_t beat;
    int address;
    logic [127:0] value;

    // a beat in the commit's cycle is refused and sees the old table
    for (int target = 0; target < 5; target++) begin
      distinct_change(target % 4, target, beat, address, value);
      stage(value, target >= 3 ? 4 : 1);
      pending_beat[target % 4] = beat;
      beat_pending[target % 4] = 1'b1;
      request(1'b1, 4, commit_word(target % 4, target, address));
      wait_answer();
      expect_answer(1'b1, "commit with a beat in the same cycle");
      repeat (LATENCY + 1) step();
    end

    // a beat in the cycle after an accepted commit sees the new table
    for (int target = 0; target < 5; target++) begin
      distinct_change((target + 1) % 4, target, beat, address, value);
      stage(value, target >= 3 ? 4 : 1);
      request(1'b1, 4, commit_word((target + 1) % 4, target, address));
      pending_beat[(target + 1) % 4] = beat;
      beat_pending[(target + 1) % 4] = 1'b1;
      step();
      wait_answer();
      expect_answer(1'b0, "commit followed by a beat");
      repeat (LATENCY + 1) step();
    end

    // a beat still in the pipeline makes the automaton busy for five cycles after it entered
    for (int distance = 1; distance <= LATENCY; distance++) begin
      pending_beat[2] = '{data: 16'($urandom), keep: 2'b01, last: 1'b1, error: 1'b0, tag: 8'h5A};
      beat_pending[2] = 1'b1;
      step();
      repeat (distance - 1) step();
      request(1'b1, 4, commit_word(2, 3, states[1]));
      wait_answer();
      expect_answer(distance == LATENCY ? 1'b0 : 1'b1, $sformatf("commit %0d cycles after a beat", distance));
      repeat (LATENCY + 1) step();
    end
  endtask

  task automatic test_open_body();
    stage(random_row_half(), 4);
    pending_beat[3] = '{data: 16'($urandom), keep: 2'b11, last: 1'b0, error: 1'b0, tag: 8'h33};
    beat_pending[3] = 1'b1;
    repeat (20) step();
    access(1'b0, STATUS_WORD, 0);
    if (cfg_answer_data != 32'h8) fail($sformatf("SCAN_STATUS %h with a body open on automaton 3", cfg_answer_data));
    access(1'b1, 4, commit_word(3, 4, states[2]));
    expect_answer(1'b1, "commit into an open body");
    access(1'b1, 4, commit_word(0, 4, states[2]));
    expect_answer(1'b0, "commit to another automaton");
    pending_beat[3] = '{data: 16'd0, keep: 2'b00, last: 1'b1, error: 1'b0, tag: 8'h33};
    beat_pending[3] = 1'b1;
    repeat (LATENCY) step();
    access(1'b1, 4, commit_word(3, 4, states[2]));
    expect_answer(1'b0, "commit after the body closed");
  endtask

  // Requests during random traffic, with commits that are accepted only in gaps between bodies.
  task automatic random_requests(int count);
    int kind;
    int automaton;
    int target;
    int address;
    for (int index = 0; index < count; index++) begin
      kind = $urandom_range(0, 9);
      automaton = $urandom_range(0, 3);
      if (kind <= 5) begin
        target = ($urandom_range(0, 15) == 0) ? $urandom_range(5, 7) : $urandom_range(0, 4);
        address = target >= 3 ? int'(states[$urandom_range(0, states.size() - 1)])
                  : ($urandom_range(0, 15) == 0) ? $urandom_range(64, 255) : $urandom_range(0, 63);
        stage(target >= 3 ? random_row_half() : {100'd0, random_map_word(1'b0)}, target >= 3 ? 4 : 1);
        for (int tries = 0; tries < 40; tries++) begin
          access(1'b1, 4, commit_word(automaton, target, address));
          if (!cfg_answer_err || target > 4 || (target < 3 && address >= 64)) break;
        end
      end else if (kind <= 7) begin
        access(1'b0, STATUS_WORD, 0);
      end else begin
        access(1'b0, COUNT_WORD + automaton, 0);
      end
      repeat ($urandom_range(0, 10)) step();
    end
  endtask

  task automatic reset_model();
    for (int channel = 0; channel < 4; channel++) begin
      expected[channel].delete();
      body[channel].delete();
      match_times[channel].delete();
      model_state[channel] = 8'd0;
      model_open[channel] = 1'b0;
      model_count[channel] = 0;
      last_beat[channel] = -100;
      commit_time[channel] = -100;
      beat_pending[channel] = 1'b0;
      gap[channel] = 0;
    end
    stage_model = '0;
    cfg_pending = 1'b0;
    cfg_waiting = 1'b0;
  endtask

  task automatic test_reset();
    // reset in mid-body, with traffic on every channel
    traffic_on = 1'b1;
    repeat (200) step();
    checking = 1'b0;
    traffic_on = 1'b0;
    rst_next = 1'b0;
    step();
    reset_model();
    repeat (16) step();

    // a beat and a request in the first cycle after reset are taken
    rst_next = 1'b1;
    checking = 1'b1;
    pending_beat[1] = '{data: 16'($urandom), keep: 2'b11, last: 1'b1, error: 1'b0, tag: 8'h11};
    beat_pending[1] = 1'b1;
    request(1'b0, STATUS_WORD, 0);
    wait_answer();
    if (cfg_answer_data != 32'h2) fail($sformatf("SCAN_STATUS %h in the first cycles after reset", cfg_answer_data));
    repeat (LATENCY + 1) step();
    for (int word = 0; word < 4; word++) begin
      access(1'b0, word, 0);
    end
    for (int channel = 0; channel < 4; channel++) begin
      access(1'b0, COUNT_WORD + channel, 0);
    end
  endtask

  task automatic check_counts();
    for (int channel = 0; channel < 4; channel++) begin
      access(1'b0, COUNT_WORD + channel, 0);
      if (cfg_answer_data != model_count[channel]) fail($sformatf("MATCH_COUNT%0d", channel));
    end
  endtask

  // MAIN
  initial begin
    int seed;
    int random_cycles;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", random_cycles)) random_cycles = 20000;
    void'($urandom(seed));
    rst_next = 1'b0;
    reset_model();
    repeat (20) step();
    rst_next = 1'b1;
    repeat (3) step();
    checking = 1'b1;

    test_registers();
    test_bad_commits();
    load_tables();
    test_commit_timing();
    test_open_body();

    traffic_on = 1'b1;
    repeat (random_cycles / 2) step();
    random_requests(random_cycles / 40);
    drain();
    check_counts();

    test_reset();
    traffic_on = 1'b1;
    repeat (random_cycles / 4) step();
    drain();
    check_counts();

    $display("beats: pair %0d single %0d empty-held %0d terminal %0d last-data %0d last-from-nonzero %0d",
             cover_keep_pair, cover_keep_single, cover_keep_none_held, cover_terminal, cover_last_data,
             cover_last_from_state);
    $display("commits accepted by target: %0d %0d %0d %0d %0d; refused: target %0d address %0d busy %0d same-cycle %0d",
             cover_accepted[0], cover_accepted[1], cover_accepted[2], cover_accepted[3], cover_accepted[4],
             cover_refused_target, cover_refused_address, cover_refused_busy, cover_refused_same_cycle);
    $display("beats right after a commit %0d, busy status reads %0d, answers after 1/2/3/4 cycles: %0d %0d %0d %0d",
             cover_beat_after_commit, cover_status_busy, cover_latency[1], cover_latency[2], cover_latency[3],
             cover_latency[4]);
    if (cover_keep_pair == 0 || cover_keep_single == 0 || cover_keep_none_held == 0 || cover_terminal == 0
        || cover_last_data == 0 || cover_last_from_state == 0 || cover_refused_target == 0
        || cover_refused_address == 0 || cover_refused_busy == 0 || cover_refused_same_cycle < 5
        || cover_beat_after_commit < 5 || cover_status_busy == 0) begin
      fail("a case was not reached");
    end
    for (int target = 0; target < 5; target++) begin
      if (cover_accepted[target] == 0) fail($sformatf("no commit accepted for target %0d", target));
    end
    if (errors == 0) begin
      $display("PASS tb_dse_scan seed %0d cycles %0d", seed, now);
    end else begin
      $display("FAIL tb_dse_scan seed %0d: %0d errors", seed, errors);
    end
    $finish;
  end

endmodule
