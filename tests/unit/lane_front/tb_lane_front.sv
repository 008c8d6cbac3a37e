// Unit testbench of dse_lane_front: drives link words from a file and writes the tokens to a file.
module tb_lane_front;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid;
  logic [31:0] in_data;
  logic [3:0]  in_keep;
  logic        in_first;
  logic        in_last;
  logic [1:0]  in_format;
  logic [7:0]  in_tag;
  logic        in_ready;
  logic        tok_valid;
  logic [2:0]  tok_kind;
  logic [31:0] tok_data;
  logic [31:0] tok_aux;
  logic [2:0]  tok_count;
  logic [8:0]  tok_len;
  logic [15:0] tok_dist;
  logic        tok_ready;
  logic [31:0] in_bytes;
  logic [31:0] out_bytes;
  logic        block_seen;
  logic        header_busy;

  dse_lane_front dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_keep    (in_keep),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_format  (in_format),
    .in_tag     (in_tag),
    .in_ready   (in_ready),
    .tok_valid  (tok_valid),
    .tok_kind   (tok_kind),
    .tok_data   (tok_data),
    .tok_aux    (tok_aux),
    .tok_count  (tok_count),
    .tok_len    (tok_len),
    .tok_dist   (tok_dist),
    .tok_ready  (tok_ready),
    .in_bytes   (in_bytes),
    .out_bytes  (out_bytes),
    .block_seen (block_seen),
    .header_busy(header_busy)
  );

  always #5 clk = ~clk;

  // SETTINGS
  int    seed;
  int    idle_percent;
  int    block_percent;
  int    bodies;
  string words_file;
  string tokens_file;

  // WORDS
  int          words_fd;
  int          tokens_fd;
  logic        have_word;
  logic [31:0] word_data;
  logic [3:0]  word_keep;
  logic        word_first;
  logic        word_last;
  logic [1:0]  word_format;
  logic [7:0]  word_tag;
  logic        ready_copy;
  logic        words_done;

  task automatic next_word();
    int fields;
    fields = $fscanf(words_fd, "%h %h %h %h %h %h\n", word_data, word_keep, word_first, word_last,
                     word_format, word_tag);
    have_word = fields == 6;
  endtask

  // COUNTERS
  longint cycle;
  longint body_start;
  longint header_cycles;
  longint decode_steps;
  longint blocks;
  int     finished;
  bit     started;
  logic [31:0] in_seen;
  logic [31:0] out_seen;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("idle=%d", idle_percent)) idle_percent = 0;
    if (!$value$plusargs("block=%d", block_percent)) block_percent = 0;
    if (!$value$plusargs("bodies=%d", bodies)) bodies = 1;
    if (!$value$plusargs("words=%s", words_file)) words_file = "words.txt";
    if (!$value$plusargs("tokens=%s", tokens_file)) tokens_file = "tokens.txt";
    void'($urandom(seed));
    words_fd  = $fopen(words_file, "r");
    tokens_fd = $fopen(tokens_file, "w");
    if (words_fd == 0 || tokens_fd == 0) begin
      $display("FAIL cannot open %s or %s", words_file, tokens_file);
      $finish;
    end
    next_word();
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
  end

  // SOURCE: one word per cycle while the registered copy of in_ready is high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_copy <= 1'b0;
    end else begin
      ready_copy <= in_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
      in_data   <= '0;
      in_keep   <= '0;
      in_first  <= 1'b0;
      in_last   <= 1'b0;
      in_format <= '0;
      in_tag    <= '0;
    end else begin
      in_valid <= 1'b0;
      if (have_word && ready_copy && ($urandom % 100) >= idle_percent) begin
        in_valid  <= 1'b1;
        in_data   <= word_data;
        in_keep   <= word_keep;
        in_first  <= word_first;
        in_last   <= word_last;
        in_format <= word_format;
        in_tag    <= word_tag;
        next_word();
      end
    end
  end

  // SINK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tok_ready <= 1'b0;
    end else begin
      tok_ready <= ($urandom % 100) >= block_percent;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle         <= 0;
      body_start    <= 0;
      header_cycles <= 0;
      decode_steps  <= 0;
      blocks        <= 0;
      finished      <= 0;
      started       <= 1'b0;
      in_seen       <= '0;
      out_seen      <= '0;
    end else begin
      cycle <= cycle + 1;
      // Every change of the byte counts is written, so that runs with other input and token timing
      // can be compared step by step.
      in_seen  <= in_bytes;
      out_seen <= out_bytes;
      if (in_bytes != in_seen || out_bytes != out_seen) begin
        $fwrite(tokens_fd, "P %0d %0d\n", in_bytes, out_bytes);
      end
      if (header_busy) begin
        header_cycles <= header_cycles + 1;
      end
      if (block_seen) begin
        blocks <= blocks + 1;
      end
      if (dut.u_decoder.go) begin
        decode_steps <= decode_steps + 1;
      end
      if (dut.window_clear) begin
        if (started) begin
          $fwrite(tokens_fd, "C %0d %0d\n", in_bytes, out_bytes);
        end
        started       <= 1'b1;
        body_start    <= cycle;
        header_cycles <= 0;
        decode_steps  <= 0;
        blocks        <= 0;
      end
      if (tok_valid && tok_ready) begin
        $fwrite(tokens_fd, "T %0d %h %h %0d %0d %0d %0d %0d\n", tok_kind, tok_data, tok_aux, tok_count, tok_len,
                tok_dist, in_bytes, out_bytes);
        if ((tok_kind == 3'd3 && !tok_count[0]) || tok_kind == 3'd4) begin
          $fwrite(tokens_fd, "S %0d %0d %0d %0d\n", cycle - body_start, header_cycles, blocks, decode_steps);
          finished <= finished + 1;
        end
      end
      if (finished == bodies && dut.u_parser.state == 0 && !dut.head_valid) begin
        $fwrite(tokens_fd, "C %0d %0d\n", in_bytes, out_bytes);
        $fclose(tokens_fd);
        $display("DONE %0d bodies in %0d cycles", bodies, cycle);
        $finish;
      end
    end
  end

  // HEADER COST PER BLOCK
  longint header_run;
  logic   header_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_run  <= 0;
      header_last <= 1'b0;
    end else begin
      header_last <= header_busy;
      if (header_busy) begin
        header_run <= header_last ? header_run + 1 : 1;
      end else if (header_last) begin
        $fwrite(tokens_fd, "H %0d\n", header_run);
      end
    end
  end

  // TRACE
  bit debug;

  initial debug = $test$plusargs("debug");

  always_ff @(posedge clk) begin
    if (debug && rst_n) begin
      $display("%0d P%0d D%0d L%0d B%0d n%0d m%0d t%0d c%0d w%h step%0d/%0d stall%0d pop%0d", cycle,
               dut.u_parser.state, dut.u_decoder.state, dut.u_lengths.state, dut.u_builder.state,
               dut.count, dut.u_window.merged_count, dut.tail, dut.consume, dut.window[31:0], dut.step_valid,
               dut.step_kind, dut.stall, dut.pop);
    end
  end

  // WATCHDOG
  longint last_token;

  always_ff @(posedge clk) begin
    if (!rst_n || (tok_valid && tok_ready)) begin
      last_token <= cycle;
    end else if (cycle - last_token > 200000) begin
      $display("FAIL no token for 200000 cycles after %0d bodies", finished);
      $fclose(tokens_fd);
      $finish;
    end
  end

endmodule
