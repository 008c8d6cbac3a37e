// Core register file and the decoder of the lane and scan windows.
module dse_core_regs (
  input  logic        clk,
  input  logic        rst_n,

  // REQUEST FROM THE BRIDGE
  input  logic        core_req,
  input  logic        core_write,
  input  logic [11:2] core_addr,
  input  logic [31:0] core_wdata,
  output logic        core_ack,
  output logic        core_error,
  output logic [31:0] core_rdata,

  // PARTITION WINDOWS
  output logic [3:0]  cfg_lane_req,
  output logic        cfg_scan_req,
  output logic        cfg_we,
  output logic [5:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [3:0]  sts_lane_ack,
  input  logic [3:0]  sts_lane_err,
  input  logic [127:0] sts_lane_rdata,
  input  logic        sts_scan_ack,
  input  logic        sts_scan_err,
  input  logic [31:0] sts_scan_rdata,

  // DISPATCHER AND EGRESS
  output logic [3:0]  hold,
  input  logic [3:0]  body_open,
  input  logic [3:0]  body_start,
  input  logic        beat_drop,
  input  logic [15:0] credits,
  input  logic [3:0]  body_done,
  input  logic [3:0]  body_failed,

  output logic        irq_core
);

  // REGISTER OFFSETS
  localparam logic [5:0] REG_HOLD       = 6'h00;
  localparam logic [5:0] REG_STATUS     = 6'h01;
  localparam logic [5:0] REG_CREDITS    = 6'h02;
  localparam logic [5:0] REG_IRQ_STATUS = 6'h03;
  localparam logic [5:0] REG_IRQ_ENABLE = 6'h04;
  localparam logic [5:0] REG_DROPPED    = 6'h05;

  logic        local_page;
  logic        lane_page;
  logic        scan_page;
  logic        local_hit;
  logic        local_read_only;
  logic        local_write;
  logic [31:0] local_value;
  logic        answer_q;
  logic        answer_error_q;
  logic [31:0] answer_rdata_q;
  logic [6:0]  busy_count [4];
  logic [3:0]  busy;
  logic [7:0]  irq_status;
  logic [7:0]  irq_enable;
  logic [7:0]  irq_status_next;
  logic [7:0]  irq_enable_next;
  logic [7:0]  irq_events;
  logic [15:0] dropped;
  logic [31:0] lane_rdata;
  logic [3:0]  start_q;
  logic [3:0]  done_q;
  logic [3:0]  failed_q;
  logic        drop_q;

  // ADDRESS DECODE
  assign local_page = (core_addr[11:8] == 4'h1);
  assign lane_page  = (core_addr[11:10] == 2'b01);
  assign scan_page  = (core_addr[11:8] == 4'h8);

  always_comb begin
    local_hit       = local_page && (core_addr[7:2] <= REG_DROPPED);
    local_read_only = (core_addr[7:2] == REG_STATUS) || (core_addr[7:2] == REG_CREDITS)
                   || (core_addr[7:2] == REG_DROPPED);
    local_write     = core_req && core_write && local_hit && !local_read_only;
  end

  always_comb begin
    case (core_addr[7:2])
      REG_HOLD:       local_value = {28'd0, hold};
      REG_STATUS:     local_value = {24'd0, body_open, busy};
      REG_CREDITS:    local_value = {16'd0, credits};
      REG_IRQ_STATUS: local_value = {24'd0, irq_status};
      REG_IRQ_ENABLE: local_value = {24'd0, irq_enable};
      REG_DROPPED:    local_value = {16'd0, dropped};
      default:        local_value = 32'd0;
    endcase
  end

  // LOCAL ANSWER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_q       <= 1'b0;
      answer_error_q <= 1'b0;
      answer_rdata_q <= '0;
    end else begin
      answer_q       <= core_req && !lane_page && !scan_page;
      answer_error_q <= core_req && (!local_hit || (core_write && local_read_only));
      answer_rdata_q <= (core_req && local_hit && !core_write) ? local_value : '0;
    end
  end

  // WINDOW REQUESTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_lane_req <= 4'd0;
      cfg_scan_req <= 1'b0;
      cfg_we       <= 1'b0;
      cfg_addr     <= '0;
      cfg_wdata    <= '0;
    end else begin
      for (int l = 0; l < 4; l++)
        cfg_lane_req[l] <= core_req && lane_page && (core_addr[9:8] == 2'(l));
      cfg_scan_req <= core_req && scan_page;
      if (core_req) begin
        cfg_we    <= core_write;
        cfg_addr  <= core_addr[7:2];
        cfg_wdata <= core_wdata;
      end
    end
  end

  // Only one window request is outstanding, so the answers are merged by OR.
  always_comb begin
    lane_rdata = 32'd0;
    for (int l = 0; l < 4; l++)
      lane_rdata = lane_rdata | sts_lane_rdata[32*l +: 32];
  end

  assign core_ack   = answer_q || (|sts_lane_ack) || sts_scan_ack;
  assign core_error = answer_error_q || (|(sts_lane_ack & sts_lane_err)) || (sts_scan_ack && sts_scan_err);
  assign core_rdata = answer_rdata_q | lane_rdata | sts_scan_rdata;

  // HOLD
  always_ff @(posedge clk) begin
    if (!rst_n)
      hold <= 4'hf;
    else if (local_write && core_addr[7:2] == REG_HOLD)
      hold <= core_wdata[3:0];
  end

  // EVENT REGISTERS
  // Events are registered once here, because the dispatcher's decision and
  // the east registers are far from this block.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q  <= 4'd0;
      done_q   <= 4'd0;
      failed_q <= 4'd0;
      drop_q   <= 1'b0;
    end else begin
      start_q  <= body_start;
      done_q   <= body_done;
      failed_q <= body_failed;
      drop_q   <= beat_drop;
    end
  end

  // LANE BUSY
  // A lane may hold several finished bodies whose terminal beats have not left,
  // so busy is a count of bodies rather than a flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < 4; l++)
        busy_count[l] <= 7'd0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (start_q[l] && !done_q[l])
          busy_count[l] <= busy_count[l] + 7'd1;
        else if (!start_q[l] && done_q[l])
          busy_count[l] <= busy_count[l] - 7'd1;
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++)
      busy[l] = (busy_count[l] != 7'd0);
  end

  // INTERRUPTS
  assign irq_events = {done_q, failed_q};

  always_comb begin
    irq_status_next = irq_status;
    irq_enable_next = irq_enable;
    if (local_write && core_addr[7:2] == REG_IRQ_STATUS)
      irq_status_next = irq_status & ~core_wdata[7:0];
    if (local_write && core_addr[7:2] == REG_IRQ_ENABLE)
      irq_enable_next = core_wdata[7:0];
    irq_status_next = irq_status_next | irq_events;
  end

  // The interrupt level is taken from the next state, so that it rises in the
  // same edge as the status bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 8'd0;
      irq_enable <= 8'd0;
      irq_core   <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq_core   <= |(irq_status_next & irq_enable_next);
    end
  end

  // DROPPED BEATS
  always_ff @(posedge clk) begin
    if (!rst_n)
      dropped <= 16'd0;
    else if (drop_q && dropped != 16'hffff)
      dropped <= dropped + 16'd1;
  end

`ifndef SYNTHESIS
  // Checks start with the first reset, not from the power-up state.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      for (int l = 0; l < 4; l++) begin
        assert (!(done_q[l] && !start_q[l] && busy_count[l] == 7'd0)) else $error("terminal beat without a body");
        assert (!(start_q[l] && !done_q[l] && busy_count[l] == 7'h7f)) else $error("lane body count overflow");
      end
      assert ($countones({sts_lane_ack, sts_scan_ack, answer_q}) <= 1) else $error("two register answers at once");
    end
  end
`endif

endmodule
