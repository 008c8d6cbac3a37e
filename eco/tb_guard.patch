--- a/tb/dse_tb.sv
+++ b/tb/dse_tb.sv
@@ -774,9 +774,9 @@
     u_ahb.read_check(DROPPED, 32'h0, "DROPPED");
     for (int lane = 0; lane < CHANNELS; lane++) begin
       u_ahb.read_check(lane_register(lane, LANE_INFO),
-                       {16'h0001, 8'(dse_pkg::LANE_CREDITS), 8'(dse_pkg::ROB_DEPTH)},
+                       {WINDOW_VERSION, 8'(dse_pkg::LANE_CREDITS), 8'(dse_pkg::ROB_DEPTH)},
                        $sformatf("lane %0d LANE_INFO", lane));
-      for (int offset = 4; offset <= 8'h24; offset += 4) begin
+      for (int offset = 4; offset <= RATIO_LIMIT; offset += 4) begin
         u_ahb.read_check(lane_register(lane, 8'(offset)), 32'h0, $sformatf("lane %0d offset %02h", lane, offset));
       end
     end
@@ -961,6 +961,7 @@
       "reset_bus":    hclk_phase = 0.5 * period_ns;
       "reset_min":    begin hclk_phase = 0.66; drift = -0.006; end
       "credits":      hclk_phase = 0.5 * period_ns;
+      "guard":        hclk_phase = 1.5 * period_ns;
       default:        hclk_phase = 0.5 * period_ns;
     endcase
     hclk_period = 2.0 * period_ns * (1.0 + drift);
@@ -990,6 +991,7 @@
       "reset_bus":    test_reset_bus();
       "reset_min":    test_reset_min();
       "credits":      test_credits();
+      "guard":        test_guard();
       default:        miss($sformatf("no test named %s", test));
     endcase
     finish_run();
--- a/tb/dse_tb_pkg.sv
+++ b/tb/dse_tb_pkg.sv
@@ -46,6 +46,7 @@
   localparam logic [7:0] BLOCK_COUNT   = 8'h1C;
   localparam logic [7:0] HEADER_CYCLES = 8'h20;
   localparam logic [7:0] CREDIT_WAIT   = 8'h24;
+  localparam logic [7:0] RATIO_LIMIT   = 8'h28;
 
   localparam logic [7:0] STAGE0        = 8'h00;
   localparam logic [7:0] COMMIT        = 8'h10;
@@ -53,6 +54,7 @@
   localparam logic [7:0] MATCH_COUNT0  = 8'h18;
 
   localparam logic [31:0] ID_VALUE = 32'h4453_4501;
+  localparam logic [15:0] WINDOW_VERSION = 16'h0002;
 
   function automatic logic [11:0] lane_register(int lane, logic [7:0] offset);
     return LANE_BASE + 12'(lane * 256) + 12'(offset);
--- a/tb/dse_tb_tests.svh
+++ b/tb/dse_tb_tests.svh
@@ -750,7 +750,7 @@
     end
     for (int lane = 0; lane < CHANNELS; lane++) begin
       read_only.push_back(lane_register(lane, LANE_INFO));
-      read_only_value.push_back({16'h0001, 8'(dse_pkg::LANE_CREDITS), 8'(dse_pkg::ROB_DEPTH)});
+      read_only_value.push_back({WINDOW_VERSION, 8'(dse_pkg::LANE_CREDITS), 8'(dse_pkg::ROB_DEPTH)});
       for (int offset = 8; offset <= 8'h24; offset += 4) begin
         if (lane == 0 || lane == 3 || offset == 8 + 4 * lane) begin
           read_only.push_back(lane_register(lane, 8'(offset)));
@@ -764,8 +764,8 @@
     end
 
     // unmapped addresses
-    unmapped = '{12'h00C, 12'h010, 12'h0FC, 12'h118, 12'h11C, 12'h1FC, 12'h200, 12'h3FC, 12'h428, 12'h4FC,
-                 12'h528, 12'h6FC, 12'h7A8, 12'h7FC, 12'h828, 12'h8FC, 12'h900, 12'hC00, 12'hFFC};
+    unmapped = '{12'h00C, 12'h010, 12'h0FC, 12'h118, 12'h11C, 12'h1FC, 12'h200, 12'h3FC, 12'h42C, 12'h4FC,
+                 12'h52C, 12'h6FC, 12'h7A8, 12'h7FC, 12'h828, 12'h8FC, 12'h900, 12'hC00, 12'hFFC};
     foreach (unmapped[index]) begin
       u_ahb.read(unmapped[index], value, ERROR);
       u_ahb.write(unmapped[index], 32'hFFFF_FFFF, ERROR);
@@ -1491,3 +1491,219 @@
     drain();
     check_end_registers();
   endtask
+
+  // EXPANSION GUARD
+  // The guard's sets come from their own folder. In each, body c of a round opens on lane c, and the
+  // lane-window writes of tables.hex give every lane its RATIO_LIMIT.
+  task automatic use_guard_set(string name);
+    read_vectors({"tests/cases/eco/vectors/", name});
+    note($sformatf("guard set %s: %0d beats, %0d bodies", name, beat_count, body_count));
+  endtask
+
+  task automatic write_limits();
+    logic [11:0] addr;
+    logic [31:0] data;
+    for (int line = 0; line < table_count; line++) begin
+      addr = table_mem[line][43:32];
+      data = table_mem[line][31:0];
+      if (addr >= LANE_BASE && addr < SCAN_BASE) begin
+        u_ahb.write(addr, data);
+        u_ahb.read_check(addr, data & 32'hF, "RATIO_LIMIT after a write");
+      end
+    end
+  endtask
+
+  // Lines of the round that starts at a line: up to the beat that closes its last open body
+  function automatic void round_lines(int start, ref int lines [$]);
+    int open;
+    lines.delete();
+    open = 0;
+    for (int line = start; line < beat_count; line++) begin
+      lines.push_back(line);
+      open += int'(beat_first(line)) - int'(beat_last(line));
+      if (open == 0) begin
+        return;
+      end
+    end
+  endfunction
+
+  // Every body of a round ends on its own lane with the model's code and byte counts
+  task automatic check_round(int first_dispatch);
+    int body;
+    int lane;
+    for (int dispatch = first_dispatch; dispatch < dispatch_count; dispatch++) begin
+      body = dispatch_body[dispatch];
+      lane = dispatch_lane[dispatch];
+      if (!ended[dispatch]) begin
+        miss($sformatf("%s (tag %02h) did not end", body_name[body], dispatch_tag[dispatch]));
+        continue;
+      end
+      if (lane != body_lane[body]) begin
+        miss($sformatf("%s opened on lane %0d, on lane %0d in expect.hex", body_name[body], lane, body_lane[body]));
+      end
+      u_ahb.read_check(lane_register(lane, LANE_STATUS), {16'h0, 8'(dispatch_tag[dispatch]), 4'(body_code[body]), 4'h0},
+                       $sformatf("lane %0d LANE_STATUS after %s", lane, body_name[body]), 32'hFFF1);
+      check_counts(lane, dispatch);
+    end
+  endtask
+
+  function automatic int round_start(int round);
+    int lines [$];
+    int start;
+    start = 0;
+    for (int index = 0; index < round && start < beat_count; index++) begin
+      round_lines(start, lines);
+      start += lines.size();
+    end
+    return start;
+  endfunction
+
+  task automatic send_round(int round);
+    int lines [$];
+    int first;
+    round_lines(round_start(round), lines);
+    first = dispatch_count;
+    u_source.start_lines(lines, 0);
+    drain();
+    check_round(first);
+  endtask
+
+  // A named body alone on its lane of the set, with RATIO_LIMIT changed after its first beat
+  task automatic limit_in_body(string name, logic [31:0] at_start, logic [31:0] in_body);
+    int body;
+    int dispatch;
+    int lane;
+    int unsigned start;
+    body = body_called(name);
+    if (body < 0) begin
+      miss($sformatf("the set has no body named %s", name));
+      return;
+    end
+    lane = body_lane[body];
+    u_ahb.write(lane_register(lane, RATIO_LIMIT), at_start);
+    write_hold(~(4'b1 << lane));
+    dispatch = dispatch_count;
+    send_set(1, 0, 0, 0, body, 1);
+    u_source.pause_at = 1;
+    start = cycle;
+    while (u_source.position != 1 && cycle - start < 1000) begin
+      cycles(1);
+    end
+    cycles(100);
+    u_ahb.write(lane_register(lane, RATIO_LIMIT), in_body);
+    u_source.pause_at = -1;
+    drain();
+    check_round(dispatch);
+    write_hold(4'h0);
+  endtask
+
+  // A body's Deflate block headers, from the BLOCK_COUNT of its lane around its round
+  task automatic send_round_blocks(int round, string name, int blocks);
+    logic [31:0] count_before_round;
+    logic [31:0] count_after_round;
+    int lane;
+    lane = body_lane[body_called(name)];
+    u_ahb.read(lane_register(lane, BLOCK_COUNT), count_before_round);
+    send_round(round);
+    u_ahb.read(lane_register(lane, BLOCK_COUNT), count_after_round);
+    if (count_after_round - count_before_round != 32'(blocks)) begin
+      miss($sformatf("%s read %0d block headers, expected %0d", name, count_after_round - count_before_round, blocks));
+    end
+  endtask
+
+  task automatic test_guard();
+    logic [31:0] value;
+    logic [31:0] pattern [4];
+    int lines [$];
+    int lane;
+    int unsigned start;
+
+    use_guard_set("guard_off");
+    power_up(1);
+    set_all_policies(0, 100);
+
+    // RATIO_LIMIT resets to 0 and keeps its low four bits, on each lane apart
+    pattern = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0003};
+    for (lane = 0; lane < CHANNELS; lane++) begin
+      u_ahb.read_check(lane_register(lane, RATIO_LIMIT), 32'h0, $sformatf("lane %0d RATIO_LIMIT after rst_n", lane));
+      u_ahb.read_check(lane_register(lane, LANE_INFO), {WINDOW_VERSION, 8'(dse_pkg::LANE_CREDITS),
+                       8'(dse_pkg::ROB_DEPTH)}, $sformatf("lane %0d LANE_INFO", lane));
+      u_ahb.read(lane_register(lane, RATIO_LIMIT + 8'h4), value, ERROR);
+      u_ahb.write(lane_register(lane, RATIO_LIMIT + 8'h4), 32'hF, ERROR);
+    end
+    for (lane = 0; lane < CHANNELS; lane++) begin
+      u_ahb.write(lane_register(lane, RATIO_LIMIT), pattern[lane]);
+    end
+    for (lane = 0; lane < CHANNELS; lane++) begin
+      u_ahb.read_check(lane_register(lane, RATIO_LIMIT), pattern[lane] & 32'hF, $sformatf("lane %0d RATIO_LIMIT", lane));
+      u_ahb.write(lane_register(lane, LANE_CTRL), 32'h1);
+      u_ahb.read_check(lane_register(lane, RATIO_LIMIT), pattern[lane] & 32'hF,
+                       $sformatf("lane %0d RATIO_LIMIT after a counter clear", lane));
+    end
+
+    // no limit: the bombs in each format, the gzip bodies of two members and a body of four blocks
+    // end whole
+    write_limits();
+    write_hold(4'h0);
+    send_round(0);
+    send_round(3);
+    send_round_blocks(4, "blocks-after-trip", 4);
+    check_end_registers();
+
+    // A RATIO_LIMIT write does not clear the counters, whose clear shares its low bit
+    u_ahb.write(lane_register(1, RATIO_LIMIT), 32'h1);
+    u_ahb.read_check(lane_register(1, BODY_COUNT), body_done_model[1], "lane 1 BODY_COUNT after a RATIO_LIMIT write");
+    u_ahb.write(lane_register(1, RATIO_LIMIT), 32'h0);
+
+    // a limit written during a body holds from the next body on
+    limit_in_body("bomb-gzip", 32'h0, 32'h6);
+
+    // limits of 2, 8, 64 and 256: bombs in each format, both sides of each boundary, a gzip body that
+    // trips in its second member and one whose counts run on across its members. The body of four
+    // blocks trips in the first, and the lane discards the rest unread.
+    use_guard_set("guard");
+    write_limits();
+    for (int round = 0; round < 4; round++) begin
+      send_round(round);
+    end
+    send_round_blocks(4, "blocks-after-trip", 1);
+    check_end_registers();
+    limit_in_body("bomb-gzip", 32'h6, 32'h0);
+
+    // rst_n with limits set: lanes 0 and 1 inside bodies below their limits, lane 2 after a trip and
+    // waiting for the last beat of its body, lane 3 sending the bytes before its trip
+    round_lines(0, lines);
+    u_source.start_lines(lines, 0);
+    u_source.pause_at = 10;
+    start = cycle;
+    while (u_source.position != 10 && cycle - start < 1000) begin
+      cycles(1);
+    end
+    cycles(200);
+    for (lane = 0; lane < CHANNELS; lane++) begin
+      u_ahb.read_check(lane_register(lane, LANE_STATUS), 32'h1, $sformatf("lane %0d LANE_STATUS before rst_n", lane),
+                       32'h1);
+    end
+    #(0.29);
+    rst_n = 1'b0;
+    set_sinks(1, 1);
+    cycles(24);
+    @(negedge clk);
+    rst_n = 1'b1;
+    set_sinks(1, 0);
+    wait_core_ready();
+    for (lane = 0; lane < CHANNELS; lane++) begin
+      u_ahb.read_check(lane_register(lane, RATIO_LIMIT), 32'h0, $sformatf("lane %0d RATIO_LIMIT after rst_n", lane));
+      u_ahb.read_check(lane_register(lane, LANE_STATUS), 32'h0, $sformatf("lane %0d LANE_STATUS after rst_n", lane));
+    end
+    cycles(200);
+
+    // the bodies one byte past their limits, without a limit and then with the set's limits again
+    use_guard_set("guard_off");
+    write_hold(4'h0);
+    send_round(2);
+    use_guard_set("guard");
+    write_limits();
+    send_round(2);
+    check_end_registers();
+  endtask
