// Core half of the register bridge: takes a held bus request into clk and returns the answer.
module dse_bridge_core (
  input  logic        clk,
  input  logic        rst_n,          // core reset or bus reset

  // BUS HALF, HELD STABLE WHILE bus_req IS HIGH
  input  logic        bus_req,
  input  logic [11:2] bus_addr,
  input  logic        bus_write,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic        resp_error,
  output logic [31:0] resp_rdata,

  // CORE REGISTERS
  output logic        core_req,
  output logic        core_write,
  output logic [11:2] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic        core_error,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    DONE
  } state_t;

  state_t state;
  logic   req_sync;

  dse_sync u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (bus_req),
    .q    (req_sync)
  );

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      bus_ack    <= 1'b0;
      core_req   <= 1'b0;
      core_write <= 1'b0;
      core_addr  <= '0;
      core_wdata <= '0;
    end else begin
      core_req <= 1'b0;
      case (state)
        IDLE: begin
          if (req_sync) begin
            core_req   <= 1'b1;
            core_write <= bus_write;
            core_addr  <= bus_addr;
            core_wdata <= bus_wdata;
            state      <= BUSY;
          end
        end
        BUSY: begin
          if (core_ack) begin
            bus_ack <= 1'b1;
            state   <= DONE;
          end
        end
        default: begin
          if (!req_sync) begin
            bus_ack <= 1'b0;
            state   <= IDLE;
          end
        end
      endcase
    end
  end

  // ANSWER
  // The answer has no reset and changes only in the edge that raises the
  // acknowledge, so no reset of either domain can change it while the bus half
  // samples it.
  always_ff @(posedge clk) begin
    if (state == BUSY && core_ack) begin
      resp_error <= core_error;
      resp_rdata <= core_rdata;
    end
  end

endmodule
