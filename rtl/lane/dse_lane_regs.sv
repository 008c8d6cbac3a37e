// Lane register window: identification, status and the lane's event counters.
module dse_lane_regs
  import dse_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        sts_ack,
  output logic        sts_err,
  output logic [31:0] sts_rdata,
  input  logic        body_open,     // first word of a body at the lane port
  input  logic        body_done,     // terminal beat in the output register
  input  logic [3:0]  body_code,
  input  logic [7:0]  body_tag,
  input  logic        block_seen,
  input  logic        header_busy,
  input  logic        credit_wait,
  input  logic [31:0] in_bytes,
  input  logic [31:0] out_bytes
);

  localparam logic [5:0] LANE_INFO = 6'h00;
  localparam logic [5:0] LANE_CTRL = 6'h01;
  localparam logic [5:0] LANE_STATUS = 6'h02;
  localparam logic [5:0] BODY_COUNT = 6'h03;
  localparam logic [5:0] ERROR_COUNT = 6'h04;
  localparam logic [5:0] IN_BYTES = 6'h05;
  localparam logic [5:0] OUT_BYTES = 6'h06;
  localparam logic [5:0] BLOCK_COUNT = 6'h07;
  localparam logic [5:0] HEADER_CYCLES = 6'h08;
  localparam logic [5:0] CREDIT_WAIT = 6'h09;

  // EDGE REGISTERS
  logic        request;
  logic        write;
  logic [5:0]  address;
  logic        clear_bit;
  logic        open_pulse;
  logic        block_pulse;
  logic        header_pulse;
  logic        wait_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      write <= 1'b0;
      address <= '0;
      clear_bit <= 1'b0;
      open_pulse <= 1'b0;
      block_pulse <= 1'b0;
      header_pulse <= 1'b0;
      wait_pulse <= 1'b0;
    end else begin
      request <= cfg_req;
      write <= cfg_we;
      address <= cfg_addr;
      clear_bit <= cfg_wdata[0];
      open_pulse <= body_open;
      block_pulse <= block_seen;
      header_pulse <= header_busy;
      wait_pulse <= credit_wait;
    end
  end

  // COUNTERS
  logic        clear;
  logic [4:0]  open_bodies;
  logic [3:0]  last_code;
  logic [7:0]  last_tag;
  logic [31:0] body_count;
  logic [31:0] error_count;
  logic [31:0] block_count;
  logic [31:0] header_cycles;
  logic [31:0] credit_wait_count;

  assign clear = request && write && address == LANE_CTRL && clear_bit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_bodies <= '0;
      last_code <= '0;
      last_tag <= '0;
    end else begin
      open_bodies <= open_bodies + {4'd0, open_pulse} - {4'd0, body_done};
      if (body_done) begin
        last_code <= body_code;
        last_tag <= body_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      body_count <= '0;
      error_count <= '0;
      block_count <= '0;
      header_cycles <= '0;
      credit_wait_count <= '0;
    end else begin
      body_count <= body_count + {31'd0, body_done};
      error_count <= error_count + {31'd0, body_done && body_code != ERR_NONE};
      block_count <= block_count + {31'd0, block_pulse};
      header_cycles <= header_cycles + {31'd0, header_pulse};
      credit_wait_count <= credit_wait_count + {31'd0, wait_pulse};
    end
  end

  // ANSWER
  logic [31:0] read_value;
  logic        refused;

  always_comb begin
    case (address)
      LANE_INFO:     read_value = {16'h0001, 8'(LANE_CREDITS), 8'(ROB_DEPTH)};
      LANE_STATUS:   read_value = {16'd0, last_tag, last_code, 3'd0, open_bodies != 5'd0};
      BODY_COUNT:    read_value = body_count;
      ERROR_COUNT:   read_value = error_count;
      IN_BYTES:      read_value = in_bytes;
      OUT_BYTES:     read_value = out_bytes;
      BLOCK_COUNT:   read_value = block_count;
      HEADER_CYCLES: read_value = header_cycles;
      CREDIT_WAIT:   read_value = credit_wait_count;
      default:       read_value = '0;
    endcase
  end

  assign refused = (address > CREDIT_WAIT) || (write && address != LANE_CTRL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_ack <= 1'b0;
      sts_err <= 1'b0;
      sts_rdata <= '0;
    end else begin
      sts_ack <= request;
      sts_err <= request && refused;
      sts_rdata <= (request && !write && !refused) ? read_value : '0;
    end
  end

endmodule
