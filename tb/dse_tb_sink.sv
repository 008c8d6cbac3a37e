`timescale 1ns/1ps

module dse_tb_sink
  import dse_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        eg_valid,
  input  logic [15:0] eg_data,
  input  logic [1:0]  eg_keep,
  input  logic [7:0]  eg_match,
  input  logic        eg_last,
  input  logic        eg_error,
  input  logic [7:0]  eg_tag,
  output logic        eg_credit
);

  // DOWNSTREAM MODEL
  // policy 0 returns a credit for every beat at once, 1 at random, 2 withholds every credit, 3 returns
  // one every credit_gap cycles
  int policy;
  int credit_percent;
  int credit_gap;
  bit armed;
  bit spurious;
  int unsigned random_state;
  int buffered;
  int beats;
  int quiet_cycles;
  int extra_credits;
  int single_credits;             // returned one per cycle under policy 2
  int changed_flags;
  realtime first_terminal_time;

  // CREDIT CHECK
  // A credit returned in cycle t pays for a beat in the east register from cycle t + 2 on, so the
  // n-th beat since reset needs the (n - EG_CREDITS)-th credit two cycles before it. Extra credits
  // sent on purpose are left out.
  int paid_beats;
  int usable_credits;             // credits returned up to two cycles ago
  bit credit_one_ago;
  bit credit_two_ago;
  int unsigned credit_cycles [$];
  int lowest_credits;
  int tightest_credit;            // fewest cycles from a credit to the beat it paid for
  int last_latency;
  int late_misses;

  // BODY IN PROGRESS
  int current;
  int position;
  bit odd_seen;
  logic [7:0] state;
  logic [7:0] loaded_state;

  initial begin
    policy = 0;
    credit_percent = 100;
    credit_gap = 1;
    armed = 0;
    spurious = 0;
    random_state = 32'h5eed_0000 + 32'(CHANNEL * 7919);
    eg_credit = 1'b0;
    beats = 0;
    quiet_cycles = 0;
    extra_credits = 0;
    single_credits = 0;
    changed_flags = 0;
    tightest_credit = 1 << 30;
    last_latency = -1;
    late_misses = 0;
    first_terminal_time = 0;
    half_period = 0;
    last_fall = 0;
    clear();
  end

  function automatic void clear();
    buffered = 0;
    paid_beats = 0;
    usable_credits = 0;
    credit_one_ago = 0;
    credit_two_ago = 0;
    credit_cycles.delete();
    lowest_credits = EG_CREDITS_VALUE;
    current = -1;
    position = 0;
    odd_seen = 0;
    state = '0;
    loaded_state = '0;
    channel_queue[CHANNEL].delete();
    body_done_model[CHANNEL] = 0;
    error_done_model[CHANNEL] = 0;
    match_beats_model[CHANNEL] = 0;
    clear_block_counts(CHANNEL);
    irq_model[CHANNEL] = 1'b0;
    irq_model[4 + CHANNEL] = 1'b0;
    last_dispatch[CHANNEL] = -1;
  endfunction

  localparam int EG_CREDITS_VALUE = 8;

  function automatic string where_text();
    if (current < 0) begin
      return $sformatf("channel %0d", CHANNEL);
    end
    return $sformatf("channel %0d tag %02h byte %0d", CHANNEL, dispatch_tag[current], position);
  endfunction

  // EXPECTED BODY
  function automatic bit open_next();
    if (channel_queue[CHANNEL].size() == 0) begin
      miss($sformatf("channel %0d: beat (tag %02h) with no body expected on this channel", CHANNEL, eg_tag));
      return 0;
    end
    current = channel_queue[CHANNEL].pop_front();
    position = 0;
    odd_seen = 0;
    state = '0;
    loaded_state = '0;
    return 1;
  endfunction

  // The flags of expect.hex hold only on the lane that the vectors dispatch the body to
  function automatic void check_byte(logic [7:0] value, logic [3:0] flags, logic [3:0] model_flags,
                                     logic [3:0] loaded_flags);
    int body;
    body = dispatch_body[current];
    if (position >= body_bytes[body]) begin
      miss($sformatf("%s: extra byte %02h, body has %0d bytes", where_text(), value, body_bytes[body]));
    end else begin
      if (value !== expect_byte(body, position)) begin
        miss($sformatf("%s: byte %02h, expected %02h", where_text(), value, expect_byte(body, position)));
      end
      if (table_loaded[CHANNEL]) begin
        if (flags !== model_flags) begin
          miss($sformatf("%s: flags %h, expected %h", where_text(), flags, model_flags));
        end
        if (body_lane[body] == CHANNEL && loaded_flags !== expect_flags(body, position)) begin
          miss($sformatf("%s: the bench automaton gives flags %h where expect.hex has %h", where_text(),
                         loaded_flags, expect_flags(body, position)));
        end
        if (model_flags !== loaded_flags) begin
          changed_flags++;
        end
      end
    end
    position++;
  endfunction

  function automatic void data_beat();
    logic [3:0] flags0;
    logic [3:0] flags1;
    logic [3:0] loaded0;
    logic [3:0] loaded1;
    logic second;
    if (current < 0 && !open_next()) begin
      return;
    end
    if (eg_tag !== 8'(dispatch_tag[current])) begin
      miss($sformatf("%s: tag %02h on a data beat", where_text(), eg_tag));
    end
    if (odd_seen) begin
      miss($sformatf("%s: data beat after a beat with keep 01", where_text()));
    end
    if (eg_error) begin
      miss($sformatf("%s: eg_error on a data beat", where_text()));
    end
    second = eg_keep[1];
    automaton_step(CHANNEL, 0, state, eg_data[7:0], eg_data[15:8], second, flags0, flags1);
    automaton_step(CHANNEL, 1, loaded_state, eg_data[7:0], eg_data[15:8], second, loaded0, loaded1);
    if (!second && eg_match[7:4] != 4'd0) begin
      miss($sformatf("%s: flags %h on the absent byte", where_text(), eg_match[7:4]));
    end
    if (position == 0) begin
      first_data_cycle[current] = cycle;
    end
    check_byte(eg_data[7:0], eg_match[3:0], flags0, loaded0);
    if (second) begin
      check_byte(eg_data[15:8], eg_match[7:4], flags1, loaded1);
    end else begin
      odd_seen = 1;
    end
    if (eg_match != 8'd0) begin
      match_beats_model[CHANNEL]++;
    end
    if (warm_cycle[current] == 0 && position >= 1024) begin
      warm_cycle[current] = cycle;
    end
    last_data_cycle[current] = cycle;
    out_bytes[current] = position;
  endfunction

  function automatic void terminal_beat();
    int body;
    int expected_code;
    if (current < 0 && !open_next()) begin
      return;
    end
    body = dispatch_body[current];
    expected_code = body_code[body];
    if (eg_tag !== 8'(dispatch_tag[current])) begin
      miss($sformatf("%s: tag %02h on the terminal beat", where_text(), eg_tag));
    end
    if (eg_data[15:8] != 8'd0 || eg_match != 8'd0) begin
      miss($sformatf("%s: terminal beat with data %04h flags %02h", where_text(), eg_data, eg_match));
    end
    if (eg_error !== (expected_code != 0) || eg_data[7:0] !== 8'(expected_code)) begin
      miss($sformatf("%s: terminal beat error %0b code %0d, expected code %0d", where_text(), eg_error,
                     eg_data[7:0], expected_code));
    end
    if (body_kind[body] == 2) begin
      if (position > body_bytes[body]) begin
        miss($sformatf("%s: %0d bytes before the error, at most %0d expected", where_text(), position,
                       body_bytes[body]));
      end
    end else if (position != body_bytes[body]) begin
      miss($sformatf("%s: body ended after %0d bytes, expected %0d", where_text(), position, body_bytes[body]));
    end
    if (verbose) begin
      $display("END cycle %0d: tag %02h on channel %0d after %0d bytes, code %0d", cycle, eg_tag, CHANNEL, position,
               eg_data[7:0]);
    end
    end_cycle[current] = cycle;
    out_bytes[current] = position;
    ended[current] = 1;
    if (first_terminal_time == 0) begin
      first_terminal_time = $realtime - half_period;
    end
    body_done_model[CHANNEL]++;
    count_blocks(CHANNEL, body);
    irq_model[4 + CHANNEL] = 1'b1;
    if (eg_error) begin
      error_done_model[CHANNEL]++;
      irq_model[CHANNEL] = 1'b1;
    end
    current = -1;
    state = '0;
    loaded_state = '0;
  endfunction

  function automatic void pay_beat();
    int unsigned paid_by;
    paid_beats++;
    if (paid_beats <= EG_CREDITS_VALUE) begin
      return;
    end
    if (credit_cycles.size() == 0) begin
      late_miss($sformatf("%s: beat %0d since reset (tag %02h keep %b) with %0d credits returned",
                          where_text(), paid_beats, eg_tag, eg_keep, paid_beats - EG_CREDITS_VALUE - 1));
      return;
    end
    paid_by = credit_cycles.pop_front();
    last_latency = cycle - paid_by;
    if (cycle - paid_by < tightest_credit) begin
      tightest_credit = cycle - paid_by;
    end
    if (cycle < paid_by + 2) begin
      late_miss($sformatf("%s: beat %0d since reset (tag %02h keep %b) spends the credit of cycle %0d",
                          where_text(), paid_beats, eg_tag, eg_keep, paid_by));
    end
  endfunction

  // Only the first three per channel are printed, so that other misses still show.
  function automatic void late_miss(string text);
    late_misses++;
    if (late_misses <= 3) begin
      miss(text);
    end else begin
      error_count++;
    end
  endfunction

  // MONITOR
  realtime half_period;
  realtime last_fall;

  always @(negedge clk) begin
    int bytes;
    logic credit;

    bytes = 0;
    credit = 1'b0;
    if (last_fall > 0) begin
      half_period = ($realtime - last_fall) / 2.0;
    end
    last_fall = $realtime;

    if (armed && !eg_valid && (eg_data != '0 || eg_keep != '0 || eg_match != '0 || eg_last || eg_error
                               || eg_tag != '0)) begin
      miss($sformatf("channel %0d: fields not zero while eg_valid is low (data %04h keep %b flags %02h last %b error %b tag %02h)",
                     CHANNEL, eg_data, eg_keep, eg_match, eg_last, eg_error, eg_tag));
    end

    if (!rst_n) begin
      // the downstream is cleared by the same reset, and beats still leaving are lost with it
      clear();
      extra_credits = 0;
      single_credits = 0;
      credit = spurious && (cycle % 2 == 0);
    end else if (armed) begin
      usable_credits += int'(credit_two_ago);

      // beat that left at the last edge
      if (eg_valid) begin
        beats++;
        quiet_cycles = 0;
        pay_beat();
        if (EG_CREDITS_VALUE + usable_credits - paid_beats < lowest_credits) begin
          lowest_credits = EG_CREDITS_VALUE + usable_credits - paid_beats;
        end
        buffered++;
        if (eg_keep == 2'b10) begin
          miss($sformatf("%s: keep 10", where_text()));
        end else if (eg_keep == 2'b00) begin
          if (!eg_last) begin
            miss($sformatf("%s: keep 00 without eg_last", where_text()));
          end
          terminal_beat();
        end else begin
          if (eg_last) begin
            miss($sformatf("%s: eg_last on a beat with data (keep %b)", where_text(), eg_keep));
          end
          bytes = int'(eg_keep[0]) + int'(eg_keep[1]);
          data_beat();
        end
      end else begin
        quiet_cycles++;
      end

      // downstream drains its buffer
      if (buffered > 0) begin
        if (policy == 0) begin
          credit = 1'b1;
        end else if (policy == 1) begin
          credit = random_below(random_state, 100) < credit_percent;
        end else if (policy == 3) begin
          credit = cycle % credit_gap == 0;
        end else if (single_credits > 0) begin
          credit = 1'b1;
          single_credits--;
        end
      end
      if (credit) begin
        buffered--;
        credit_cycles.push_back(cycle);
      end
      credit_two_ago = credit_one_ago;
      credit_one_ago = credit;

      // deliberate protocol error of the downstream: credits for beats it never received
      if (!credit && extra_credits > 0) begin
        credit = 1'b1;
        extra_credits--;
      end
    end

    eg_credit = credit;

    if (trace_on && cycle >= trace_base && cycle - trace_base < TRACE_CYCLES) begin
      trace_bytes[CHANNEL][cycle - trace_base] = bytes;
    end
  end

endmodule
