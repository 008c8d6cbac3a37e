`timescale 1ns/1ps

module dse_xprop_tb;

  localparam real CLK_PERIOD  = 1.25;
  localparam real HCLK_PERIOD = 2.5;
  localparam int  BODIES      = 4;
  localparam int  MAX_BEATS   = 4096;
  localparam int  MAX_EXPECT  = 1 << 17;
  localparam int  MAX_BYTES   = 4096;
  localparam int  LAST_CYCLE  = 6000;

  // Bodies of the blocks set that produce bytes within a few dozen cycles: fixed raw, fixed zlib,
  // stored zlib and stored gzip
  localparam logic [31:0] TAGS = 32'h2F2E2D2C;

  // PORTS
  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         in_valid = 1'b0;
  wire          in_ready;
  wire  [3:0]   in_room;
  wire          in_open;
  wire  [1:0]   in_lane;
  logic [127:0] in_data = '0;
  logic [15:0]  in_keep = '0;
  logic         in_first = 1'b0;
  logic         in_last = 1'b0;
  logic [7:0]   in_tag = '0;
  logic [1:0]   in_format = '0;
  wire  [3:0]   eg_valid;
  wire  [63:0]  eg_data;
  wire  [7:0]   eg_keep;
  wire  [31:0]  eg_match;
  wire  [3:0]   eg_last;
  wire  [3:0]   eg_error;
  wire  [31:0]  eg_tag;
  logic [3:0]   eg_credit = '0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  wire          irq;
  wire  [25:0]  scan_out;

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
    .hready    (hreadyout),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .irq       (irq),
    .scan_en   (1'b0),
    .scan_in   (26'd0),
    .scan_out  (scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(0.3);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // RUN STATE
  int cycle = 0;
  int misses = 0;
  int core_reset_cycles = 0;
  int bus_reset_cycles = 0;
  bit traffic_checked = 1'b0;

  // An unknown spreads fast and slows the simulator down, so the run stops at the twentieth miss.
  task automatic miss(input string text);
    $display("XPROP MISS cycle %0d: %s", cycle, text);
    misses++;
    if (misses == 20) begin
      $display("XPROP FAIL: stopped at %0d misses", misses);
      $finish;
    end
  endtask

  function automatic string access_name(input bit write, input logic [11:0] address);
    if (write) return $sformatf("AHB write %03h", address);
    return $sformatf("AHB read %03h", address);
  endfunction

  function automatic bit unknown(input logic [127:0] value);
    return ^value === 1'bx;
  endfunction

  always @(posedge clk) begin
    cycle++;
  end

  // CONTROL SIGNALS
  // Checked from the eighth clk cycle of rst_n low on, when the synchronizer and the register tree
  // have reset every partition, and in every cycle after.
  always @(negedge clk) begin
    core_reset_cycles = rst_n ? core_reset_cycles : core_reset_cycles + 1;
    if (core_reset_cycles >= 8) begin
      if (unknown(in_ready)) miss($sformatf("in_ready is %b", in_ready));
      if (unknown(in_room)) miss($sformatf("in_room is %b", in_room));
      if (unknown(in_open)) miss($sformatf("in_open is %b", in_open));
      if (in_open === 1'b1 && unknown(in_lane)) miss($sformatf("in_lane is %b while in_open is high", in_lane));
      if (unknown(eg_valid)) miss($sformatf("eg_valid is %b", eg_valid));
      if (unknown(eg_last)) miss($sformatf("eg_last is %b", eg_last));
      if (unknown(dut.link_valid)) miss($sformatf("lane in_valid is %b", dut.link_valid));
      if (unknown(dut.lane_ready)) miss($sformatf("lane in_ready is %b", dut.lane_ready));
      if (unknown(dut.lane_valid)) miss($sformatf("lane out_valid is %b", dut.lane_valid));
      if (unknown(dut.lane_credit)) miss($sformatf("lane out_credit is %b", dut.lane_credit));
      if (unknown(dut.hop_valid)) miss($sformatf("scan in_valid is %b", dut.hop_valid));
      if (unknown(dut.scan_valid)) miss($sformatf("scan out_valid is %b", dut.scan_valid));
      if (unknown({dut.cfg_lane_req, dut.cfg_scan_req})) begin
        miss($sformatf("cfg_req is %b", {dut.cfg_lane_req, dut.cfg_scan_req}));
      end
      if (unknown({dut.sts_lane_ack, dut.sts_scan_ack})) begin
        miss($sformatf("sts_ack is %b", {dut.sts_lane_ack, dut.sts_scan_ack}));
      end
      for (int c = 0; c < 4; c++) begin
        check_beat($sformatf("east channel %0d", c), eg_valid[c],
                   {eg_data[16*c +: 16], eg_keep[2*c +: 2], eg_match[8*c +: 8], eg_last[c], eg_error[c], eg_tag[8*c +: 8]});
        check_beat($sformatf("lane %0d output", c), dut.lane_valid[c],
                   {dut.lane_data[16*c +: 16], dut.lane_keep[2*c +: 2], dut.lane_last[c], dut.lane_error[c],
                    dut.lane_tag[8*c +: 8]});
      end
    end
  end

  // A beat's fields are known while it is valid and zero while it is not.
  task automatic check_beat(input string name, input logic valid, input logic [127:0] fields);
    if (valid === 1'b1 && unknown(fields)) begin
      miss($sformatf("%s: unknown field in a beat, %h", name, fields[42:0]));
    end else if (valid === 1'b0 && fields !== '0) begin
      miss($sformatf("%s: fields %h while not valid", name, fields[42:0]));
    end
  endtask

  always @(negedge hclk) begin
    bus_reset_cycles = hresetn ? bus_reset_cycles : bus_reset_cycles + 1;
    if (bus_reset_cycles >= 2) begin
      if (unknown(hreadyout)) miss($sformatf("hreadyout is %b", hreadyout));
      if (unknown(hresp)) miss($sformatf("hresp is %b", hresp));
      if (unknown(irq)) miss($sformatf("irq is %b", irq));
    end
  end

  // VECTORS
  logic [167:0] ingress [MAX_BEATS];
  logic [23:0]  expected [MAX_EXPECT];
  logic [7:0]   body_byte [BODIES][MAX_BYTES];
  int           body_bytes [BODIES];
  int           beat_line [BODIES][MAX_BEATS / 4];
  int           body_beats [BODIES];

  function automatic int body_of(input logic [7:0] tag);
    for (int body = 0; body < BODIES; body++) begin
      if (TAGS[8*body +: 8] == tag) return body;
    end
    return -1;
  endfunction

  task automatic read_vectors();
    string root;
    int body;
    root = "tests/cases/vectors/blocks";
    for (body = 0; body < BODIES; body++) begin
      body_beats[body] = 0;
      body_bytes[body] = 0;
    end
    void'($value$plusargs("vectors=%s", root));
    for (int line = 0; line < MAX_BEATS; line++) ingress[line] = '1;
    for (int line = 0; line < MAX_EXPECT; line++) expected[line] = '1;
    $readmemh({root, "/ingress.hex"}, ingress);
    $readmemh({root, "/expect.hex"}, expected);
    for (int line = 0; line < MAX_BEATS && ingress[line] !== '1; line++) begin
      body = body_of(ingress[line][151:144]);
      if (body >= 0) begin
        beat_line[body][body_beats[body]] = line;
        body_beats[body]++;
      end
    end
    body = -1;
    for (int line = 0; line < MAX_EXPECT && expected[line] !== '1; line++) begin
      if (expected[line][23:20] == 4'd4) begin
        body = body_of(expected[line][19:12]);
        if (body >= 0) body_bytes[body] = 0;
      end else if (body >= 0 && expected[line][23:20] == 4'd0) begin
        body_byte[body][body_bytes[body]] = expected[line][7:0];
        body_bytes[body]++;
      end
    end
    for (body = 0; body < BODIES; body++) begin
      if (body_beats[body] == 0 || body_bytes[body] == 0) begin
        miss($sformatf("tag %02h is not in %s", TAGS[8*body +: 8], root));
      end
    end
  endtask

  // WEST SOURCE
  // One beat of each body in turn, each body on the lane that its first beat opens
  int lane_body [4];
  int opened = 0;

  task automatic send_bodies();
    int next [BODIES];
    int line;
    bit more;
    for (int body = 0; body < BODIES; body++) next[body] = 0;
    more = 1'b1;
    while (more) begin
      more = 1'b0;
      for (int body = 0; body < BODIES; body++) begin
        if (next[body] < body_beats[body]) begin
          line = beat_line[body][next[body]];
          next[body]++;
          more = 1'b1;
          @(negedge clk);
          in_valid  = 1'b1;
          in_data   = ingress[line][127:0];
          in_keep   = ingress[line][143:128];
          in_tag    = ingress[line][151:144];
          in_format = ingress[line][153:152];
          in_last   = ingress[line][154];
          in_first  = ingress[line][155];
          while (in_ready !== 1'b1) @(negedge clk);
          if (in_first) begin
            lane_body[opened] = body;
            opened++;
          end
          @(posedge clk);
        end
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_data  = '0;
    in_keep  = '0;
    in_first = 1'b0;
    in_last  = 1'b0;
  endtask

  // EAST SINKS
  // Every beat is paid for at once, so the downstream never holds more than the counter allows.
  int position [4] = '{0, 0, 0, 0};
  int terminals = 0;

  always @(negedge clk) begin
    logic [7:0] value;
    int body;
    eg_credit = '0;
    if (rst_n) begin
      for (int c = 0; c < 4; c++) begin
        if (eg_valid[c] === 1'b1) begin
          eg_credit[c] = 1'b1;
          body = c < opened ? lane_body[c] : -1;
          if (body < 0) begin
            miss($sformatf("channel %0d: beat with no body open", c));
          end else if (eg_last[c]) begin
            if (eg_error[c] !== 1'b0 || position[c] != body_bytes[body]) begin
              miss($sformatf("channel %0d: terminal beat after %0d of %0d bytes, error %b", c, position[c],
                             body_bytes[body], eg_error[c]));
            end
            terminals++;
          end else begin
            for (int half = 0; half < 2; half++) begin
              if (eg_keep[2*c + half]) begin
                value = eg_data[16*c + 8*half +: 8];
                if (position[c] >= body_bytes[body] || value !== body_byte[body][position[c]]) begin
                  miss($sformatf("channel %0d: byte %0d is %h", c, position[c], value));
                end
                position[c]++;
              end
            end
          end
        end
      end
    end
  end

  // AHB MASTER
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    logic ready;

    // address phase, taken at the next edge because the previous transfer has ended
    @(posedge hclk);
    #(HCLK_PERIOD / 4.0);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = address;
    @(posedge hclk);
    #(HCLK_PERIOD / 4.0);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? data : '0;

    // data phase, sampled a quarter period before each edge
    ready = 1'b0;
    while (ready !== 1'b1) begin
      #(HCLK_PERIOD / 2.0);
      ready = hreadyout;
      read_data = hrdata;
      error = hresp;
      @(posedge hclk);
      #(HCLK_PERIOD / 4.0);
    end
    if (unknown({read_data, error})) begin
      miss($sformatf("%s: answer %b %h", access_name(write, address), error, read_data));
    end
    hwdata = '0;
  endtask

  task automatic ahb_check(input bit write, input logic [11:0] address, input logic [31:0] data,
                           input logic [31:0] expected_data);
    logic [31:0] read_data;
    logic error;
    ahb_access(write, address, data, read_data, error);
    if (error !== 1'b0 || (!write && read_data !== expected_data)) begin
      miss($sformatf("%s: hresp %b, data %h, expected %h", access_name(write, address), error, read_data,
                     expected_data));
    end
  endtask

  // SCAN TABLES
  // Software loads every table after power-up. Zero tables stand for that load here, with class 0
  // for every byte, pair class 0 and a row that keeps state 0 without flags.
  task automatic load_zero_tables();
    for (int address = 0; address < 256; address++) begin
      if (address < 64) begin
        dut.u_scan.g_channel[0].u_automaton.u_byte0_map.u_mem.mem[address] = '0;
        dut.u_scan.g_channel[0].u_automaton.u_byte1_map.u_mem.mem[address] = '0;
        dut.u_scan.g_channel[0].u_automaton.u_pair_map.u_mem.mem[address] = '0;
        dut.u_scan.g_channel[1].u_automaton.u_byte0_map.u_mem.mem[address] = '0;
        dut.u_scan.g_channel[1].u_automaton.u_byte1_map.u_mem.mem[address] = '0;
        dut.u_scan.g_channel[1].u_automaton.u_pair_map.u_mem.mem[address] = '0;
        dut.u_scan.g_channel[2].u_automaton.u_byte0_map.u_mem.mem[address] = '0;
        dut.u_scan.g_channel[2].u_automaton.u_byte1_map.u_mem.mem[address] = '0;
        dut.u_scan.g_channel[2].u_automaton.u_pair_map.u_mem.mem[address] = '0;
        dut.u_scan.g_channel[3].u_automaton.u_byte0_map.u_mem.mem[address] = '0;
        dut.u_scan.g_channel[3].u_automaton.u_byte1_map.u_mem.mem[address] = '0;
        dut.u_scan.g_channel[3].u_automaton.u_pair_map.u_mem.mem[address] = '0;
      end
      dut.u_scan.g_channel[0].u_automaton.u_transition0.u_mem.mem[address] = '0;
      dut.u_scan.g_channel[0].u_automaton.u_transition1.u_mem.mem[address] = '0;
      dut.u_scan.g_channel[1].u_automaton.u_transition0.u_mem.mem[address] = '0;
      dut.u_scan.g_channel[1].u_automaton.u_transition1.u_mem.mem[address] = '0;
      dut.u_scan.g_channel[2].u_automaton.u_transition0.u_mem.mem[address] = '0;
      dut.u_scan.g_channel[2].u_automaton.u_transition1.u_mem.mem[address] = '0;
      dut.u_scan.g_channel[3].u_automaton.u_transition0.u_mem.mem[address] = '0;
      dut.u_scan.g_channel[3].u_automaton.u_transition1.u_mem.mem[address] = '0;
    end
  endtask

  // SEQUENCE
  initial begin
    read_vectors();
    load_zero_tables();

    // both resets from time zero, every flop unknown
    repeat (20) @(posedge clk);
    #(0.1);
    hresetn = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (12) @(posedge clk);

    // register path, then traffic with a commit to an idle automaton and reads beside it
    ahb_check(0, 12'h000, '0, 32'h4453_4501);
    ahb_check(1, 12'h004, 32'hA5A5_0F0F, '0);
    ahb_check(0, 12'h004, '0, 32'hA5A5_0F0F);
    ahb_check(1, 12'h100, 32'h0, '0);
    ahb_check(0, 12'h108, '0, 32'h0000_8888);
    ahb_check(1, 12'h810, 32'h0000_3000, '0);
    ahb_check(0, 12'h814, '0, 32'h0);
    fork
      send_bodies();
      ahb_check(0, 12'h400, '0, {16'h0001, 8'(dse_pkg::LANE_CREDITS), 8'(dse_pkg::ROB_DEPTH)});
    join
    while (terminals < BODIES && cycle < LAST_CYCLE) @(posedge clk);
    if (terminals < BODIES) begin
      miss($sformatf("%0d of %0d bodies ended by cycle %0d", terminals, BODIES, cycle));
    end
    ahb_check(0, 12'h104, '0, 32'h0);
    ahb_check(0, 12'h40C, '0, 32'h0000_0001);
    repeat (20) @(posedge clk);

    $display("XPROP %0d cycles, %0d bytes on channels 0 to 3: %0d %0d %0d %0d", cycle,
             position[0] + position[1] + position[2] + position[3], position[0], position[1], position[2],
             position[3]);
    if (misses == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d misses", misses);
    end
    $finish;
  end

endmodule
