// Scan window registers: table staging and commit, automaton status and match counters.
module dse_scan_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              edge_rst_n,     // port reset, for the request register
  input  logic              scan_en,
  input  logic              cfg_req,
  input  logic              cfg_we,
  input  logic [5:0]        cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              sts_ack,
  output logic              sts_err,
  output logic [31:0]       sts_rdata,
  input  logic [3:0]        busy,
  input  logic [3:0]        match_beat,
  output logic [3:0][4:0]   table_write,
  output logic [7:0]        table_address,
  output logic [127:0]      table_data
);

  localparam logic [5:0] COMMIT_WORD      = 6'd4;
  localparam logic [5:0] STATUS_WORD      = 6'd5;
  localparam logic [5:0] MATCH_COUNT_WORD = 6'd6;
  localparam logic [5:0] LAST_WORD        = 6'd9;

  // REQUEST REGISTER
  logic        request;
  logic        write;
  logic [5:0]  address;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    write      <= cfg_we;
    address    <= cfg_addr;
    write_data <= cfg_wdata;
    if (!edge_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  // STAGING
  // Each staging word has its own clock gate, opened by a write to it and during reset.
  logic [3:0][31:0] stage;
  logic [3:0]       stage_load;
  logic [3:0]       stage_clock;

  for (genvar word = 0; word < 4; word++) begin : g_stage
    assign stage_load[word] = !rst_n || (request && write && address == 6'(word));

    dse_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_load[word]),
      .test_enable(scan_en),
      .gclk       (stage_clock[word])
    );

    always_ff @(posedge stage_clock[word]) begin
      if (!rst_n) begin
        stage[word] <= 32'd0;
      end else begin
        stage[word] <= write_data;
      end
    end
  end

  assign table_data = stage;

  // COMMIT
  logic       commit;
  logic [2:0] commit_target;
  logic [1:0] commit_automaton;
  logic       target_valid;
  logic       address_valid;
  logic       commit_accept;

  assign commit = request && write && address == COMMIT_WORD;
  assign table_address = write_data[7:0];
  assign commit_target = write_data[10:8];
  assign commit_automaton = write_data[13:12];
  assign target_valid = commit_target <= 3'd4;
  assign address_valid = commit_target >= 3'd3 || table_address[7:6] == 2'd0;
  assign commit_accept = commit && target_valid && address_valid && !busy[commit_automaton];

  for (genvar automaton = 0; automaton < 4; automaton++) begin : g_automaton
    for (genvar target = 0; target < 5; target++) begin : g_target
      assign table_write[automaton][target] = commit_accept && commit_automaton == 2'(automaton) && commit_target == 3'(target);
    end
  end

  // MATCH COUNTERS
  logic [3:0][31:0] match_count;

  always_ff @(posedge clk) begin
    for (int automaton = 0; automaton < 4; automaton++) begin
      if (!rst_n) begin
        match_count[automaton] <= 32'd0;
      end else if (match_beat[automaton]) begin
        match_count[automaton] <= match_count[automaton] + 32'd1;
      end
    end
  end

  // READ AND ANSWER
  logic        error;
  logic [31:0] read_data;
  logic [5:0]  count_index;

  assign count_index = address - MATCH_COUNT_WORD;

  always_comb begin
    read_data = 32'd0;
    if (address < COMMIT_WORD) begin
      read_data = stage[address[1:0]];
    end else if (address == STATUS_WORD) begin
      read_data = {28'd0, busy};
    end else if (address >= MATCH_COUNT_WORD && address <= LAST_WORD) begin
      read_data = match_count[count_index[1:0]];
    end
  end

  assign error = request && (address > LAST_WORD || (write && address >= STATUS_WORD) || (commit && !commit_accept));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_ack   <= 1'b0;
      sts_err   <= 1'b0;
      sts_rdata <= 32'd0;
    end else begin
      sts_ack   <= request;
      sts_err   <= error;
      sts_rdata <= (request && !write && !error) ? read_data : 32'd0;
    end
  end

endmodule
