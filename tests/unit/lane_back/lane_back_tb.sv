// Self-checking testbench of the lane output half, driven from a token file.
`timescale 1ns / 1ps

module lane_back_tb;

  import dse_pkg::*;

  // The top drives out_credit in the tenth cycle after the beat is in the lane's output register (the
  // 13-cycle internal credit loop of the plan).
  localparam int CREDIT_RETURN = 10;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #0.625 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic        tok_valid;
  logic [2:0]  tok_kind;
  logic [31:0] tok_data;
  logic [31:0] tok_aux;
  logic [2:0]  tok_count;
  logic [8:0]  tok_len;
  logic [15:0] tok_dist;
  logic        tok_ready;
  logic        block_seen;
  logic        header_busy;
  logic        body_open;
  logic        out_valid;
  logic [15:0] out_data;
  logic [1:0]  out_keep;
  logic        out_last;
  logic        out_error;
  logic [7:0]  out_tag;
  logic        out_credit;
  logic        cfg_req;
  logic        cfg_we;
  logic [5:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        sts_ack;
  logic        sts_err;
  logic [31:0] sts_rdata;

  dse_lane_back dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .tok_valid  (tok_valid),
    .tok_kind   (tok_kind),
    .tok_data   (tok_data),
    .tok_aux    (tok_aux),
    .tok_count  (tok_count),
    .tok_len    (tok_len),
    .tok_dist   (tok_dist),
    .tok_ready  (tok_ready),
    .in_bytes   (32'h1234_5678),
    .out_bytes  (32'h0BAD_F00D),
    .block_seen (block_seen),
    .header_busy(header_busy),
    .body_open  (body_open),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_keep   (out_keep),
    .out_last   (out_last),
    .out_error  (out_error),
    .out_tag    (out_tag),
    .out_credit (out_credit),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .sts_ack    (sts_ack),
    .sts_err    (sts_err),
    .sts_rdata  (sts_rdata)
  );

  // CASE FILES
  typedef struct {
    logic [2:0]  kind;
    logic [31:0] data;
    logic [31:0] aux;
    logic [2:0]  count;
    logic [8:0]  length;
    logic [15:0] distance;
  } token_t;

  typedef struct {
    logic [1:0]  keep;
    logic        last;
    logic        error;
    logic [15:0] data;
    logic [7:0]  tag;
  } beat_t;

  token_t tokens[$];
  beat_t  beats[$];
  int     expect_bodies;
  int     expect_errors;
  int     expect_code;
  int     expect_tag;
  string  directory;
  int     gap = 0;
  int     starve = 0;
  int     close_delay = 0;
  int     seed = 1;
  real    min_rate = 0.0;
  int     failures = 0;

  initial begin
    int handle;
    int kind;
    int data;
    int aux;
    int count;
    int length;
    int distance;
    int keep;
    int last;
    int error;
    int tag;
    if (!$value$plusargs("dir=%s", directory)) begin
      $fatal(1, "no +dir");
    end
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("starve=%d", starve));
    void'($value$plusargs("close_delay=%d", close_delay));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("min_rate=%f", min_rate));
    void'($urandom(seed));
    handle = $fopen({directory, "/tokens.txt"}, "r");
    while ($fscanf(handle, "%h %h %h %h %h %h", kind, data, aux, count, length, distance) == 6) begin
      tokens.push_back('{3'(kind), data, aux, 3'(count), 9'(length), 16'(distance)});
    end
    $fclose(handle);
    handle = $fopen({directory, "/beats.txt"}, "r");
    while ($fscanf(handle, "%h %h %h %h %h", keep, last, error, data, tag) == 5) begin
      beats.push_back('{2'(keep), 1'(last), 1'(error), 16'(data), 8'(tag)});
    end
    $fclose(handle);
    handle = $fopen({directory, "/summary.txt"}, "r");
    void'($fscanf(handle, "%h %h %h %h", expect_bodies, expect_errors, expect_code, expect_tag));
    $fclose(handle);
    $display("case %s: %0d tokens, %0d beats, gap %0d, starve %0d, close delay %0d", directory, tokens.size(), beats.size(), gap,
             starve, close_delay);
  end

  // TOKEN SOURCE
  // An END or ERROR token can be held back after the token before it, as the decoder does while it
  // reads a trailer, so that the link has sent every byte of the body or member before it closes.
  int token_index = 0;
  longint stall_cycles = 0;
  longint accept_cycle = 0;

  function automatic bit close_held();
    return (tokens[token_index].kind == 3'd3 || tokens[token_index].kind == 3'd4) && cycle < accept_cycle + close_delay;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      tok_valid <= 1'b0;
      body_open <= 1'b0;
      token_index = 0;
    end else begin
      body_open <= 1'b0;
      if (tok_valid && tok_ready) begin
        body_open <= (tok_kind == 3'd0);
        token_index = token_index + 1;
        accept_cycle = cycle;
      end
      if (tok_valid && !tok_ready) begin
        stall_cycles <= stall_cycles + 1;
      end
      if (!tok_valid || tok_ready) begin
        if (token_index < tokens.size() && $urandom_range(99) >= gap && !close_held()) begin
          tok_valid <= 1'b1;
          tok_kind <= tokens[token_index].kind;
          tok_data <= tokens[token_index].data;
          tok_aux <= tokens[token_index].aux;
          tok_count <= tokens[token_index].count;
          tok_len <= tokens[token_index].length;
          tok_dist <= tokens[token_index].distance;
        end else begin
          tok_valid <= 1'b0;
          tok_kind <= 3'($urandom);
          tok_data <= $urandom;
          tok_aux <= $urandom;
          tok_count <= 3'($urandom);
          tok_len <= 9'($urandom);
          tok_dist <= 16'($urandom);
        end
      end
    end
  end

  // DECODER EVENTS
  int blocks = 0;
  int headers = 0;

  always @(posedge clk) begin
    block_seen <= rst_n && $urandom_range(999) == 0;
    header_busy <= rst_n && $urandom_range(99) == 0;
    if (rst_n && block_seen) begin
      blocks <= blocks + 1;
    end
    if (rst_n && header_busy) begin
      headers <= headers + 1;
    end
  end

  // CREDIT RETURN
  longint returns[$];
  longint starve_until = 0;
  int     outstanding = 0;
  int     most_outstanding = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_credit <= 1'b0;
    end else begin
      if (out_valid) begin
        returns.push_back(cycle + CREDIT_RETURN - 1);
      end
      if (starve != 0 && cycle % 700 == 100) begin
        starve_until = cycle + 100 + $urandom_range(300);
      end
      if (returns.size() != 0 && returns[0] <= cycle && starve_until < cycle) begin
        out_credit <= 1'b1;
        void'(returns.pop_front());
      end else begin
        out_credit <= 1'b0;
      end
      outstanding = outstanding + int'(out_valid) - int'(out_credit);
      if (outstanding > most_outstanding) begin
        most_outstanding = outstanding;
      end
      if (outstanding > LANE_CREDITS) begin
        $error("beat %0d sent beyond the internal credits", beat_index);
        failures++;
      end
    end
  end

  // OUTPUT CHECK
  int     beat_index = 0;
  longint first_data = -1;
  longint last_data = 0;
  longint data_bytes = 0;

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (beat_index >= beats.size()) begin
        $error("extra beat %h keep %b last %b", out_data, out_keep, out_last);
        failures++;
      end else if (out_keep !== beats[beat_index].keep || out_last !== beats[beat_index].last
                   || out_error !== beats[beat_index].error || out_data !== beats[beat_index].data
                   || out_tag !== beats[beat_index].tag) begin
        if (failures < 10) begin
          $error("beat %0d: got keep %b last %b error %b data %h tag %h, expected keep %b last %b error %b data %h tag %h",
                 beat_index, out_keep, out_last, out_error, out_data, out_tag, beats[beat_index].keep,
                 beats[beat_index].last, beats[beat_index].error, beats[beat_index].data, beats[beat_index].tag);
        end
        failures++;
      end
      if (out_keep != 2'b00) begin
        if (first_data < 0) begin
          first_data = cycle;
        end
        last_data = cycle;
        data_bytes = data_bytes + (out_keep == 2'b11 ? 2 : 1);
      end
      beat_index++;
    end
    if (rst_n && !out_valid && (out_data !== '0 || out_keep !== '0 || out_last !== 1'b0 || out_error !== 1'b0 || out_tag !== '0)) begin
      $error("output fields not zero while out_valid is low");
      failures++;
    end
  end

  // REGISTER ACCESS
  task automatic access(input logic write, input logic [5:0] address, input logic [31:0] value,
                        output logic error, output logic [31:0] data);
    int wait_cycles;
    @(posedge clk);
    cfg_req <= 1'b1;
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= value;
    @(posedge clk);
    cfg_req <= 1'b0;
    cfg_we <= 1'b0;
    cfg_addr <= '0;
    cfg_wdata <= '0;
    wait_cycles = 1;
    while (!sts_ack) begin
      if (!write && sts_rdata !== '0) begin
        $error("sts_rdata not zero outside an answer");
        failures++;
      end
      @(posedge clk);
      wait_cycles++;
      if (wait_cycles > 4) begin
        $error("no answer to the request at offset %h", address);
        failures++;
        break;
      end
    end
    error = sts_err;
    data = sts_rdata;
  endtask

  task automatic expect_read(input logic [5:0] address, input logic [31:0] value, input string name);
    logic        error;
    logic [31:0] data;
    access(1'b0, address, '0, error, data);
    if (error || data !== value) begin
      $error("%s read %h error %b, expected %h", name, data, error, value);
      failures++;
    end
  endtask

  task automatic expect_refused(input logic write, input logic [5:0] address);
    logic        error;
    logic [31:0] data;
    access(write, address, 32'hFFFF_FFFF, error, data);
    if (!error || data !== '0) begin
      $error("access at offset %h not refused", address);
      failures++;
    end
  endtask

  // SEQUENCE
  initial begin
    logic        error;
    logic [31:0] data;
    longint      limit;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    limit = 400 * longint'(beats.size()) + 20000;
    while (beat_index < beats.size() && cycle < limit) begin
      @(posedge clk);
    end
    if (beat_index < beats.size()) begin
      $error("watchdog: %0d of %0d beats after %0d cycles", beat_index, beats.size(), cycle);
      failures++;
    end
    repeat (30) @(posedge clk);

    expect_read(6'h00, {16'h0001, 8'(LANE_CREDITS), 8'(ROB_DEPTH)}, "LANE_INFO");
    expect_read(6'h02, {16'd0, 8'(expect_tag), 4'(expect_code), 4'd0}, "LANE_STATUS");
    expect_read(6'h03, expect_bodies, "BODY_COUNT");
    expect_read(6'h04, expect_errors, "ERROR_COUNT");
    expect_read(6'h05, 32'h1234_5678, "IN_BYTES");
    expect_read(6'h06, 32'h0BAD_F00D, "OUT_BYTES");
    expect_read(6'h07, blocks, "BLOCK_COUNT");
    access(1'b0, 6'h09, '0, error, data);
    $display("credit wait %0d cycles, most beats in flight %0d, token stalls %0d cycles", data, most_outstanding, stall_cycles);
    if (starve != 0 && data == 0) begin
      $error("CREDIT_WAIT did not count under starvation");
      failures++;
    end
    expect_refused(1'b0, 6'h0A);
    expect_refused(1'b0, 6'h3F);
    expect_refused(1'b1, 6'h03);
    expect_refused(1'b1, 6'h00);
    access(1'b1, 6'h01, 32'h1, error, data);
    if (error) begin
      $error("LANE_CTRL write refused");
      failures++;
    end
    expect_read(6'h01, 32'd0, "LANE_CTRL");
    expect_read(6'h03, 32'd0, "BODY_COUNT after clear");
    expect_read(6'h04, 32'd0, "ERROR_COUNT after clear");
    expect_read(6'h09, 32'd0, "CREDIT_WAIT after clear");
    expect_read(6'h06, 32'h0BAD_F00D, "OUT_BYTES after clear");

    if (first_data >= 0) begin
      $display("rate %0d bytes in %0d cycles, %.3f bytes per cycle", data_bytes, last_data - first_data + 1,
               real'(data_bytes) / real'(last_data - first_data + 1));
    end
    if (first_data >= 0 && real'(data_bytes) / real'(last_data - first_data + 1) < min_rate) begin
      $error("output rate below %.3f bytes per cycle", min_rate);
      failures++;
    end
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d)", failures);
    end
    $finish;
  end

endmodule
