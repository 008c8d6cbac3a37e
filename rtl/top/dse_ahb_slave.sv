// AHB-Lite slave with the hclk registers and the bus half of the register bridge.
module dse_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-LITE
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // BRIDGE
  input  logic        core_down,
  output logic        bridge_req,
  output logic [11:2] bridge_addr,
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic        resp_error,
  input  logic [31:0] resp_rdata,

  // INTERRUPT
  input  logic        irq_core,
  output logic        irq
);

  localparam logic [31:0] ID_VALUE = 32'h4453_4501;

  typedef enum logic [2:0] {
    READY,       // no data phase, or a zero-wait data phase
    CORE_START,  // core access, waiting for the previous handshake to close
    CORE_WAIT,   // core access, request raised
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        ack_sync;
  logic        accept;
  logic        hclk_page;
  logic        is_id;
  logic        is_scratch;
  logic        is_bridge;
  logic        bad_access;
  logic [31:0] scratch;
  logic        scratch_write;
  logic [31:0] read_value;
  logic [31:0] hrdata_next;
  logic        irq_sync;
  logic        irq_q;
  logic [11:2] access_addr;
  logic        access_write;
  logic        payload_load;

  dse_sync u_ack_sync (
    .clk  (hclk),
    .rst_n(hresetn),
    .d    (bridge_ack),
    .q    (ack_sync)
  );

  // ADDRESS PHASE
  assign accept     = hsel && hready && htrans[1] && (state == READY || state == ERROR_LAST);
  assign hclk_page  = (haddr[11:8] == 4'h0);
  assign is_id      = (haddr[7:2] == 6'h00);
  assign is_scratch = (haddr[7:2] == 6'h01);
  assign is_bridge  = (haddr[7:2] == 6'h02);

  always_comb begin
    bad_access = (hsize != 3'd2) || (haddr[1:0] != 2'd0);
    if (hclk_page)
      bad_access = bad_access || !(is_id || is_scratch || is_bridge) || (hwrite && !is_scratch);
    else
      bad_access = bad_access || core_down;
  end

  // A read of SCRATCH right behind a write to it takes the write data.
  always_comb begin
    if (is_scratch && scratch_write)
      read_value = hwdata;
    else if (is_scratch)
      read_value = scratch;
    else if (is_bridge)
      read_value = {31'd0, core_down};
    else
      read_value = ID_VALUE;
  end

  // TRANSFER STATE
  always_comb begin
    state_next  = state;
    hrdata_next = 32'd0;
    case (state)
      READY, ERROR_LAST: begin
        state_next = READY;
        if (accept) begin
          if (bad_access)
            state_next = ERROR_FIRST;
          else if (!hclk_page)
            state_next = CORE_START;
          else if (!hwrite)
            hrdata_next = read_value;
        end
      end
      CORE_START: begin
        if (core_down)
          state_next = ERROR_FIRST;
        else if (!ack_sync)
          state_next = CORE_WAIT;
      end
      CORE_WAIT: begin
        if (core_down) begin
          state_next = ERROR_FIRST;
        end else if (ack_sync) begin
          if (resp_error) begin
            state_next = ERROR_FIRST;
          end else begin
            state_next  = READY;
            hrdata_next = bridge_write ? 32'd0 : resp_rdata;
          end
        end
      end
      default: begin
        state_next = ERROR_LAST;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state     <= READY;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= '0;
    end else begin
      state     <= state_next;
      hreadyout <= (state_next == READY) || (state_next == ERROR_LAST);
      hresp     <= (state_next == ERROR_FIRST) || (state_next == ERROR_LAST);
      hrdata    <= hrdata_next;
    end
  end

  // BRIDGE REQUEST
  // The address phase is kept apart from the payload, because the payload may
  // change only while the handshake is idle in both domains. It has no reset,
  // so that a bus reset cannot change it while the core half samples it.
  always_ff @(posedge hclk) begin
    if (accept) begin
      access_addr  <= haddr[11:2];
      access_write <= hwrite;
    end
  end

  assign payload_load = (state == CORE_START) && (state_next == CORE_WAIT);

  always_ff @(posedge hclk) begin
    if (payload_load) begin
      bridge_addr  <= access_addr;
      bridge_write <= access_write;
      bridge_wdata <= hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn)
      bridge_req <= 1'b0;
    else
      bridge_req <= (state_next == CORE_WAIT);
  end

  // HCLK REGISTERS
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      scratch       <= '0;
      scratch_write <= 1'b0;
    end else begin
      scratch_write <= accept && !bad_access && hclk_page && hwrite;
      if (scratch_write)
        scratch <= hwdata;
    end
  end

  // INTERRUPT
  dse_sync u_irq_sync (
    .clk  (hclk),
    .rst_n(hresetn),
    .d    (irq_core),
    .q    (irq_sync)
  );

  always_ff @(posedge hclk) begin
    if (!hresetn)
      irq_q <= 1'b0;
    else
      irq_q <= irq_sync;
  end

  // Gated by the reset itself, so that irq falls as soon as hresetn is asserted.
  assign irq = irq_q && hresetn;

`ifndef SYNTHESIS
  // Checks start with the first reset, not from the power-up state.
  logic checks_armed = 1'b0;

  always_ff @(posedge hclk) begin
    if (!hresetn)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge hclk) begin
    if (hresetn && checks_armed) begin
      assert (!(bridge_req && state != CORE_WAIT)) else $error("bridge request outside a core access");
    end
  end

  // The core half may sample the payload from the rise of the request until its
  // acknowledge has fallen again, and a bus reset must not end that early. The
  // check starts one cycle after the first reset, once the handshake is known.
  logic [42:0] payload;
  logic [42:0] payload_before;
  logic        request_before;
  logic        ack_before;
  logic        payload_armed = 1'b0;

  assign payload = {bridge_addr, bridge_write, bridge_wdata};

  always_ff @(posedge hclk) begin
    payload_before <= payload;
    request_before <= bridge_req;
    ack_before     <= ack_sync;
    payload_armed  <= checks_armed;
  end

  always_ff @(posedge hclk) begin
    if (payload_armed) begin
      assert (!request_before || payload == payload_before)
        else $error("bridge payload changed while the request was high");
      assert (!ack_before || payload == payload_before)
        else $error("bridge payload changed while the acknowledge was high");
    end
  end
`endif

endmodule
