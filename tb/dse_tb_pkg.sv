`timescale 1ns/1ps

package dse_tb_pkg;

  // SIZES
  localparam int CHANNELS       = 4;
  localparam int MAX_BEATS      = 65536;
  localparam int MAX_EXPECT     = 1 << 19;
  localparam int MAX_TABLE      = 32768;
  localparam int MAX_BODIES     = 4096;
  localparam int MAX_DISPATCH   = 16384;
  localparam int TRACE_CYCLES   = 1 << 16;
  localparam int LANE_TO_EAST   = 9;  // lane output register to east register, empty FIFO and credit

  // RESPONSES
  localparam int OKAY  = 0;
  localparam int ERROR = 1;
  localparam int ANY   = 2;

  // AHB REQUESTS
  localparam int AHB_TRANSFER   = 0;
  localparam int AHB_IDLE       = 1;
  localparam int AHB_BUSY       = 2;
  localparam int AHB_UNSELECTED = 3;

  // REGISTER MAP
  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] SCRATCH     = 12'h004;
  localparam logic [11:0] BRIDGE      = 12'h008;
  localparam logic [11:0] HOLD        = 12'h100;
  localparam logic [11:0] STATUS      = 12'h104;
  localparam logic [11:0] CREDITS     = 12'h108;
  localparam logic [11:0] IRQ_STATUS  = 12'h10C;
  localparam logic [11:0] IRQ_ENABLE  = 12'h110;
  localparam logic [11:0] DROPPED     = 12'h114;
  localparam logic [11:0] LANE_BASE   = 12'h400;
  localparam logic [11:0] SCAN_BASE   = 12'h800;

  localparam logic [7:0] LANE_INFO     = 8'h00;
  localparam logic [7:0] LANE_CTRL     = 8'h04;
  localparam logic [7:0] LANE_STATUS   = 8'h08;
  localparam logic [7:0] BODY_COUNT    = 8'h0C;
  localparam logic [7:0] ERROR_COUNT   = 8'h10;
  localparam logic [7:0] IN_BYTES      = 8'h14;
  localparam logic [7:0] OUT_BYTES     = 8'h18;
  localparam logic [7:0] BLOCK_COUNT   = 8'h1C;
  localparam logic [7:0] HEADER_CYCLES = 8'h20;
  localparam logic [7:0] CREDIT_WAIT   = 8'h24;

  localparam logic [7:0] STAGE0        = 8'h00;
  localparam logic [7:0] COMMIT        = 8'h10;
  localparam logic [7:0] SCAN_STATUS   = 8'h14;
  localparam logic [7:0] MATCH_COUNT0  = 8'h18;

  localparam logic [31:0] ID_VALUE = 32'h4453_4501;

  function automatic logic [11:0] lane_register(int lane, logic [7:0] offset);
    return LANE_BASE + 12'(lane * 256) + 12'(offset);
  endfunction

  function automatic logic [11:0] scan_register(logic [7:0] offset);
    return SCAN_BASE + 12'(offset);
  endfunction

  // RUN STATE
  int unsigned cycle;
  bit verbose;
  int error_count;
  string first_miss;
  string run_name;

  function automatic void miss(string text);
    if (error_count < 40) begin
      $display("MISS %s cycle %0d: %s", run_name, cycle, text);
    end
    if (error_count == 0) begin
      first_miss = $sformatf("cycle %0d: %s", cycle, text);
    end
    error_count++;
  endfunction

  function automatic void note(string text);
    $display("NOTE %s cycle %0d: %s", run_name, cycle, text);
  endfunction

  // RANDOM NUMBERS
  // A private generator keeps every run repeatable whatever the simulator does with its own seeds.
  function automatic int unsigned next_random(ref int unsigned state);
    int unsigned value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    if (value == 0) begin
      value = 32'h1234_5678;
    end
    state = value;
    return value;
  endfunction

  function automatic int random_below(ref int unsigned state, input int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(next_random(state) % limit);
  endfunction

  // VECTORS
  logic [167:0] ingress_mem [MAX_BEATS];
  logic [23:0]  expect_mem [MAX_EXPECT];
  logic [43:0]  table_mem [MAX_TABLE];
  int beat_count;
  int expect_count;
  int table_count;
  int beat_body [MAX_BEATS];

  function automatic logic [7:0]  beat_gap(int line);    return ingress_mem[line][163:156]; endfunction
  function automatic logic        beat_first(int line);  return ingress_mem[line][155];     endfunction
  function automatic logic        beat_last(int line);   return ingress_mem[line][154];     endfunction
  function automatic logic [1:0]  beat_format(int line); return ingress_mem[line][153:152]; endfunction
  function automatic logic [7:0]  beat_tag(int line);    return ingress_mem[line][151:144]; endfunction
  function automatic logic [15:0] beat_keep(int line);   return ingress_mem[line][143:128]; endfunction
  function automatic logic [127:0] beat_data(int line);  return ingress_mem[line][127:0];   endfunction

  function automatic int keep_bytes(logic [15:0] keep);
    int count;
    count = 0;
    for (int index = 0; index < 16; index++) begin
      count += int'(keep[index]);
    end
    return count;
  endfunction

  // BODIES
  // Kind of the end line: 1 no error, 2 error with a prefix of the bytes, 3 error with every byte.
  int body_count;
  int body_tag [MAX_BODIES];
  int body_lane [MAX_BODIES];
  int body_format [MAX_BODIES];
  int body_kind [MAX_BODIES];
  int body_code [MAX_BODIES];
  int body_line [MAX_BODIES];
  int body_bytes [MAX_BODIES];
  int body_in_bytes [MAX_BODIES];
  int body_model_in [MAX_BODIES];   // the model's IN_BYTES and OUT_BYTES after the body, -1 if unknown
  int body_model_out [MAX_BODIES];
  int body_blocks [MAX_BODIES];     // the model's BLOCK_COUNT and HEADER_CYCLES for the body, -1 if unknown
  int body_header [MAX_BODIES];
  string body_name [MAX_BODIES];

  function automatic logic [7:0] expect_byte(int body, int position);
    return expect_mem[body_line[body] + position][7:0];
  endfunction

  function automatic logic [3:0] expect_flags(int body, int position);
    return expect_mem[body_line[body] + position][11:8];
  endfunction

  // DISPATCHED BODIES
  int dispatch_count;
  int dispatch_body [MAX_DISPATCH];
  int dispatch_tag [MAX_DISPATCH];
  int dispatch_lane [MAX_DISPATCH];
  int unsigned dispatch_cycle [MAX_DISPATCH];
  int unsigned first_data_cycle [MAX_DISPATCH];
  int unsigned warm_cycle [MAX_DISPATCH];
  int unsigned last_data_cycle [MAX_DISPATCH];
  int unsigned end_cycle [MAX_DISPATCH];
  int out_bytes [MAX_DISPATCH];
  bit ended [MAX_DISPATCH];
  int channel_queue [CHANNELS][$];

  // EAST TRACE
  bit trace_on;
  int unsigned trace_base;
  int trace_bytes [CHANNELS][TRACE_CYCLES];

  // REGISTER EXPECTATIONS
  logic [3:0] hold_model;
  logic [3:0] hold_sure;    // bits set before and after a HOLD write in progress
  int dropped_model;
  logic [7:0] irq_model;
  int body_done_model [CHANNELS];
  int error_done_model [CHANNELS];
  int match_beats_model [CHANNELS];
  int last_dispatch [CHANNELS];
  int block_done_model [CHANNELS];
  int header_done_model [CHANNELS];  // a floor where header_exact is clear
  bit block_exact [CHANNELS];
  bit header_exact [CHANNELS];

  // AUTOMATA
  logic [27:0]  map_word [CHANNELS][3][64];
  logic [127:0] row_word [CHANNELS][2][256];
  logic [27:0]  loaded_map_word [CHANNELS][3][64];
  logic [127:0] loaded_row_word [CHANNELS][2][256];
  logic [127:0] stage_model;
  bit table_loaded [CHANNELS];
  bit table_pristine [CHANNELS];

  function automatic logic [3:0] map_class(logic [27:0] word, logic [1:0] field);
    logic [6:0] value;
    value = word[7 * field +: 7];
    return value[3:0];
  endfunction

  // One stride-2 step: flags of both bytes and the next state, from the tables as they are or as
  // they were loaded
  function automatic void automaton_step(int channel, bit loaded, ref logic [7:0] state, input logic [7:0] byte0,
                                         input logic [7:0] byte1, input logic second,
                                         output logic [3:0] flags0, output logic [3:0] flags1);
    logic [3:0] class0;
    logic [3:0] class1;
    logic [3:0] pair;
    logic [15:0] entry;
    logic [127:0] row;
    class0 = map_class(loaded ? loaded_map_word[channel][0][byte0[7:2]] : map_word[channel][0][byte0[7:2]],
                       byte0[1:0]);
    class1 = 4'd15;
    if (second) begin
      class1 = map_class(loaded ? loaded_map_word[channel][1][byte1[7:2]] : map_word[channel][1][byte1[7:2]],
                         byte1[1:0]);
    end
    pair = map_class(loaded ? loaded_map_word[channel][2][{class0, class1[3:2]}]
                            : map_word[channel][2][{class0, class1[3:2]}], class1[1:0]);
    row = loaded ? loaded_row_word[channel][pair[3]][state] : row_word[channel][pair[3]][state];
    entry = row[16 * pair[2:0] +: 16];
    flags0 = entry[11:8];
    flags1 = second ? entry[15:12] : 4'd0;
    state = entry[7:0];
  endfunction

  function automatic void keep_loaded_tables(int channel);
    for (int address = 0; address < 256; address++) begin
      for (int target = 0; target < 3; target++) begin
        loaded_map_word[channel][target][address % 64] = map_word[channel][target][address % 64];
      end
      loaded_row_word[channel][0][address] = row_word[channel][0][address];
      loaded_row_word[channel][1][address] = row_word[channel][1][address];
    end
  endfunction

  function automatic void commit_model(logic [31:0] command);
    int automaton;
    int target;
    int address;
    automaton = int'(command[13:12]);
    target = int'(command[10:8]);
    address = int'(command[7:0]);
    if (target <= 2) begin
      map_word[automaton][target][address[5:0]] = stage_model[27:0];
    end else begin
      row_word[automaton][target - 3][address] = stage_model;
    end
  endfunction

  // VECTOR LOADING
  function automatic void read_vectors(string folder);
    int open_body [256];
    int body;
    int line;
    int position;
    logic [3:0] kind;

    for (int index = 0; index < MAX_BEATS; index++) begin
      ingress_mem[index] = '1;
    end
    for (int index = 0; index < MAX_EXPECT; index++) begin
      expect_mem[index] = '1;
    end
    for (int index = 0; index < MAX_TABLE; index++) begin
      table_mem[index] = '1;
    end
    $readmemh({folder, "/ingress.hex"}, ingress_mem);
    $readmemh({folder, "/expect.hex"}, expect_mem);
    $readmemh({folder, "/tables.hex"}, table_mem);

    beat_count = 0;
    while (beat_count < MAX_BEATS && ingress_mem[beat_count] !== '1) begin
      beat_count++;
    end
    expect_count = 0;
    while (expect_count < MAX_EXPECT && expect_mem[expect_count] !== '1) begin
      expect_count++;
    end
    table_count = 0;
    while (table_count < MAX_TABLE && table_mem[table_count] !== '1) begin
      table_count++;
    end
    if (beat_count == 0 || beat_count == MAX_BEATS || expect_count == 0 || expect_count == MAX_EXPECT
        || table_count == MAX_TABLE) begin
      miss($sformatf("vectors in %s are missing or have no end line (%0d beats, %0d expect lines, %0d table lines)",
                     folder, beat_count, expect_count, table_count));
    end

    // bodies of expect.hex
    body_count = 0;
    body = -1;
    for (line = 0; line < expect_count; line++) begin
      kind = expect_mem[line][23:20];
      if (kind == 4'd4) begin
        body = body_count;
        body_count++;
        body_tag[body] = int'(expect_mem[line][19:12]);
        body_lane[body] = int'(expect_mem[line][11:8]);
        body_format[body] = int'(expect_mem[line][7:0]);
        body_kind[body] = 0;
        body_code[body] = 0;
        body_line[body] = line + 1;
        body_bytes[body] = 0;
        body_in_bytes[body] = 0;
        body_model_in[body] = -1;
        body_model_out[body] = -1;
        body_blocks[body] = -1;
        body_header[body] = -1;
        body_name[body] = "";
      end else if (body < 0 || int'(expect_mem[line][19:12]) != body_tag[body] || body_kind[body] != 0) begin
        miss($sformatf("expect.hex line %0d (%06h) is outside a body", line, expect_mem[line]));
      end else if (kind == 4'd0) begin
        body_bytes[body]++;
      end else if (kind >= 4'd1 && kind <= 4'd3) begin
        body_kind[body] = int'(kind);
        body_code[body] = int'(expect_mem[line][7:0]);
      end else begin
        miss($sformatf("expect.hex line %0d has kind %0d", line, kind));
      end
    end

    // bodies of ingress.hex, in the order of their first beats
    for (int tag = 0; tag < 256; tag++) begin
      open_body[tag] = -1;
    end
    body = 0;
    for (line = 0; line < beat_count; line++) begin
      position = int'(beat_tag(line));
      if (beat_first(line)) begin
        open_body[position] = body;
        if (body >= body_count || body_tag[body] != position) begin
          miss($sformatf("ingress.hex line %0d opens tag %02h, which expect.hex does not have there", line, position));
        end
        body++;
      end
      beat_body[line] = open_body[position];
      if (open_body[position] >= 0) begin
        body_in_bytes[open_body[position]] += keep_bytes(beat_keep(line));
      end
      if (beat_last(line)) begin
        open_body[position] = -1;
      end
    end
    if (body != body_count) begin
      miss($sformatf("ingress.hex opens %0d bodies, expect.hex has %0d", body, body_count));
    end
    read_counts(folder);
    read_register_counts(folder);
  endfunction

  // The model's byte counts from bodies.txt, one line per body in the order of first beats
  function automatic void read_counts(string folder);
    int file;
    int fields;
    int body;
    int tag;
    int lane;
    int code;
    int length;
    int bytes;
    int model_in;
    int model_out;
    string line;
    string format;
    string zlib;
    string name;
    file = $fopen({folder, "/bodies.txt"}, "r");
    if (file == 0) begin
      miss($sformatf("%s/bodies.txt cannot be read", folder));
      return;
    end
    body = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "%d %d %s %d %d %d %d %d %s %s", tag, lane, format, code, length, bytes, model_in,
                       model_out, zlib, name);
      if (fields != 10 || body >= body_count || tag != body_tag[body] || code != body_code[body]
          || length != body_in_bytes[body]) begin
        miss($sformatf("%s/bodies.txt: line for body %0d does not match the vectors: %s", folder, body, line));
      end else begin
        body_model_in[body] = model_in;
        body_model_out[body] = model_out;
        body_name[body] = name;
      end
      body++;
    end
    $fclose(file);
    if (body != body_count) begin
      miss($sformatf("%s/bodies.txt lists %0d bodies, the vectors hold %0d", folder, body, body_count));
    end
  endfunction

  // The model's BLOCK_COUNT and HEADER_CYCLES from counts.txt, in the same order
  function automatic void read_register_counts(string folder);
    int file;
    int body;
    int tag;
    int blocks;
    int header;
    string line;
    file = $fopen({folder, "/counts.txt"}, "r");
    if (file == 0) begin
      miss($sformatf("%s/counts.txt cannot be read", folder));
      return;
    end
    body = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %d %d", tag, blocks, header) != 3 || body >= body_count || tag != body_tag[body]) begin
        miss($sformatf("%s/counts.txt: line for body %0d does not match the vectors: %s", folder, body, line));
      end else begin
        body_blocks[body] = blocks;
        body_header[body] = header;
      end
      body++;
    end
    $fclose(file);
    if (body != body_count) begin
      miss($sformatf("%s/counts.txt lists %0d bodies, the vectors hold %0d", folder, body, body_count));
    end
  endfunction

  // Register counts of a lane after a body ends on it. An unknown figure leaves a floor.
  function automatic void count_blocks(int lane, int body);
    if (body_blocks[body] >= 0) begin
      block_done_model[lane] += body_blocks[body];
    end else begin
      block_exact[lane] = 0;
    end
    if (body_header[body] >= 0) begin
      header_done_model[lane] += body_header[body];
    end else begin
      header_exact[lane] = 0;
    end
  endfunction

  function automatic void clear_block_counts(int lane);
    block_done_model[lane] = 0;
    header_done_model[lane] = 0;
    block_exact[lane] = 1;
    header_exact[lane] = 1;
  endfunction

  function automatic bit name_has(string name, string part);
    for (int index = 0; index + part.len() <= name.len(); index++) begin
      if (name.substr(index, index + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Expected beats of a body
  function automatic void add_expected(int body, logic [7:0] tag, logic [1:0] format, logic [7:0] out_bytes [$],
                                       int kind, int code);
    expect_mem[expect_count] = {4'd4, tag, 4'd0, 6'd0, format};
    expect_count++;
    body_line[body] = expect_count;
    body_bytes[body] = out_bytes.size();
    foreach (out_bytes[index]) begin
      expect_mem[expect_count] = {4'd0, tag, 4'd0, out_bytes[index]};
      expect_count++;
    end
    expect_mem[expect_count] = {4'(kind), tag, 4'd0, 8'(code)};
    expect_count++;
    expect_mem[expect_count] = '1;
  endfunction

  // One-beat body made by the bench, appended to the set with its expected bytes and end
  function automatic void add_body(logic [7:0] tag, logic [1:0] format, logic [127:0] data, int in_bytes,
                                   logic [7:0] out_bytes [$], int kind, int code, int model_in = -1,
                                   int model_out = -1, int blocks = -1, int header = -1);
    int body;
    body = body_count;
    body_count++;
    ingress_mem[beat_count] = {4'd0, 8'd0, 1'b1, 1'b1, format, tag, 16'((17'd1 << in_bytes) - 17'd1), data};
    beat_body[beat_count] = body;
    beat_count++;
    ingress_mem[beat_count] = '1;
    body_tag[body] = int'(tag);
    body_lane[body] = -1;
    body_format[body] = int'(format);
    body_kind[body] = kind;
    body_code[body] = code;
    body_in_bytes[body] = in_bytes;
    body_model_in[body] = model_in;
    body_model_out[body] = model_out;
    body_blocks[body] = blocks;
    body_header[body] = header;
    add_expected(body, tag, format, out_bytes, kind, code);
  endfunction

  // Body made by the bench from its bytes, cut into beats of `beat_bytes`, appended to the set with its
  // expected bytes and end. The counts are left to check_counts' rule for bodies without model counts.
  function automatic void add_long_body(logic [7:0] tag, logic [1:0] format, logic [7:0] data [$], int beat_bytes,
                                        logic [7:0] out_bytes [$], int kind, int code, int blocks = -1);
    logic [127:0] word;
    int body;
    int count;
    int made;
    body = body_count;
    body_count++;
    made = 0;
    for (int position = 0; position < data.size() || made == 0; position += count) begin
      count = data.size() - position < beat_bytes ? data.size() - position : beat_bytes;
      word = '0;
      for (int offset = 0; offset < count; offset++) begin
        word[8 * offset +: 8] = data[position + offset];
      end
      ingress_mem[beat_count] = {4'd0, 8'd0, made == 0, 1'b0, format, tag, 16'((17'd1 << count) - 17'd1), word};
      beat_body[beat_count] = body;
      beat_count++;
      made++;
      if (count == 0) begin
        break;
      end
    end
    ingress_mem[beat_count - 1][154] = 1'b1;
    ingress_mem[beat_count] = '1;
    body_tag[body] = int'(tag);
    body_lane[body] = -1;
    body_format[body] = int'(format);
    body_kind[body] = kind;
    body_code[body] = code;
    body_in_bytes[body] = data.size();
    body_model_in[body] = -1;
    body_model_out[body] = -1;
    body_blocks[body] = blocks;
    body_header[body] = -1;
    body_name[body] = "";
    add_expected(body, tag, format, out_bytes, kind, code);
  endfunction

  // Copy of a body cut after its first `cut` input bytes, expected to end in code 8 after a prefix
  // of the body's bytes
  function automatic void add_cut_body(int source, int cut, logic [7:0] tag);
    int body;
    int taken;
    int count;
    logic [167:0] line;
    body = body_count;
    body_count++;
    taken = 0;
    for (int index = 0; index < beat_count && taken < cut; index++) begin
      if (beat_body[index] != source) begin
        continue;
      end
      line = ingress_mem[index];
      count = keep_bytes(line[143:128]);
      if (taken + count >= cut) begin
        count = cut - taken;
        line[143:128] = 16'((17'd1 << count) - 17'd1);
        line[154] = 1'b1;
      end
      line[151:144] = tag;
      line[163:156] = 8'd0;
      taken += count;
      ingress_mem[beat_count] = line;
      beat_body[beat_count] = body;
      beat_count++;
    end
    ingress_mem[beat_count] = '1;
    body_tag[body] = int'(tag);
    body_lane[body] = -1;
    body_format[body] = body_format[source];
    body_kind[body] = 2;
    body_code[body] = 8;
    body_line[body] = body_line[source];
    body_bytes[body] = body_bytes[source];
    body_in_bytes[body] = taken;
    body_model_in[body] = -1;
    body_model_out[body] = -1;
    body_blocks[body] = -1;
    body_header[body] = -1;
  endfunction

  // Copy of a body in new beats: each offset of `cuts` starts a beat, whose index goes to `starts`,
  // and an empty beat with last can follow. The bytes, the end and the model's counts stay those of
  // the source.
  function automatic void add_rebeat_body(int source, logic [7:0] tag, int cuts [$], bit empty_last,
                                          ref int starts [$]);
    logic [7:0] bytes [$];
    logic [127:0] data;
    logic [1:0] format;
    int body;
    int count;
    int made;

    format = 2'd0;
    for (int index = 0; index < beat_count; index++) begin
      if (beat_body[index] == source) begin
        format = beat_format(index);
        data = beat_data(index);
        for (int position = 0; position < keep_bytes(beat_keep(index)); position++) begin
          bytes.push_back(data[8 * position +: 8]);
        end
      end
    end
    body = body_count;
    body_count++;
    starts.delete();
    made = 0;
    for (int position = 0; position < bytes.size(); position += count) begin
      count = bytes.size() - position < 16 ? bytes.size() - position : 16;
      foreach (cuts[index]) begin
        if (cuts[index] > position && cuts[index] - position < count) begin
          count = cuts[index] - position;
        end
        if (cuts[index] == position) begin
          starts.push_back(made);
        end
      end
      data = '0;
      for (int offset = 0; offset < count; offset++) begin
        data[8 * offset +: 8] = bytes[position + offset];
      end
      ingress_mem[beat_count] = {4'd0, 8'd0, made == 0, 1'b0, format, tag, 16'((17'd1 << count) - 17'd1), data};
      beat_body[beat_count] = body;
      beat_count++;
      made++;
    end
    if (empty_last) begin
      starts.push_back(made);
      ingress_mem[beat_count] = {4'd0, 8'd0, made == 0, 1'b0, format, tag, 16'd0, 128'd0};
      beat_body[beat_count] = body;
      beat_count++;
    end
    ingress_mem[beat_count - 1][154] = 1'b1;
    ingress_mem[beat_count] = '1;
    body_tag[body] = int'(tag);
    body_lane[body] = -1;
    body_format[body] = int'(format);
    body_kind[body] = body_kind[source];
    body_code[body] = body_code[source];
    body_line[body] = body_line[source];
    body_bytes[body] = body_bytes[source];
    body_in_bytes[body] = body_in_bytes[source];
    body_model_in[body] = body_model_in[source];
    body_model_out[body] = body_model_out[source];
    body_blocks[body] = body_blocks[source];
    body_header[body] = body_header[source];
    body_name[body] = body_name[source];
  endfunction

  function automatic int body_called(string name);
    for (int body = 0; body < body_count; body++) begin
      if (body_name[body] == name) begin
        return body;
      end
    end
    return -1;
  endfunction

  function automatic int body_named(int in_bytes, int out_bytes);
    for (int body = 0; body < body_count; body++) begin
      if (body_in_bytes[body] == in_bytes && body_bytes[body] == out_bytes) begin
        return body;
      end
    end
    return -1;
  endfunction

  function automatic void clear_dispatch();
    dispatch_count = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_queue[channel].delete();
      last_dispatch[channel] = -1;
    end
  endfunction

  function automatic void clear_core_models();
    hold_model = 4'hF;
    hold_sure = 4'hF;
    dropped_model = 0;
    irq_model = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      body_done_model[channel] = 0;
      error_done_model[channel] = 0;
      match_beats_model[channel] = 0;
      clear_block_counts(channel);
      channel_queue[channel].delete();
    end
  endfunction

endpackage
