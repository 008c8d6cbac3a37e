`timescale 1ns/1ps

module dse_tb_ahb
  import dse_tb_pkg::*;
(
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output wire         hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  input  logic        irq
);

  localparam int SLOTS = 4096;
  localparam int WAIT_LIMIT = 16;

  // TIMING
  realtime quarter;

  // REQUESTS
  int request_kind [SLOTS];
  bit request_write [SLOTS];
  logic [11:0] request_addr [SLOTS];
  logic [31:0] request_data [SLOTS];
  logic [2:0] request_size [SLOTS];
  int request_expect [SLOTS];
  int stall_cycles [SLOTS];
  bit done [SLOTS];
  bit abandoned [SLOTS];
  bit error_seen [SLOTS];
  logic [31:0] read_data [SLOTS];
  int waits [SLOTS];
  realtime done_time [SLOTS];
  realtime address_time [SLOTS];
  int posted;
  int issued;

  // BUS STATE
  bit armed;
  int reset_cycles;
  int address_id;
  int data_id;
  bit error_first;
  int stall_left;
  logic stall_now;
  logic low_at_edge;
  int unsigned hclk_cycle;
  int unsigned last_address_cycle;
  int completed;

  // sampled before each rising edge
  logic sample_ready;
  logic sample_readyout;
  logic sample_resp;
  logic [31:0] sample_data;
  realtime irq_rise_time;         // the time of the edge, not of the sample

  initial begin
    quarter = 0.625;
    posted = 0;
    issued = 0;
    armed = 0;
    reset_cycles = 0;
    address_id = -1;
    data_id = -1;
    error_first = 0;
    hclk_cycle = 0;
    last_address_cycle = 0;
    completed = 0;
    sample_ready = 1'b1;
    sample_readyout = 1'b1;
    sample_resp = 1'b0;
    sample_data = '0;
    irq_rise_time = 0;
    hresetn = 1'b0;
    low_at_edge = 1'b0;
    stall_left = 0;
    stall_now = 1'b0;
    hwdata = '0;
    drive_idle();
  end

  function automatic void drive_idle();
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
  endfunction

  // POSTING
  function automatic int post(int kind, bit write, logic [11:0] addr, logic [31:0] data, logic [2:0] size,
                              int expect_response);
    int id;
    int slot;
    id = posted;
    slot = id % SLOTS;
    posted++;
    request_kind[slot] = kind;
    request_write[slot] = write;
    request_addr[slot] = addr;
    request_data[slot] = data;
    request_size[slot] = size;
    request_expect[slot] = expect_response;
    stall_cycles[slot] = 0;
    done[slot] = 0;
    abandoned[slot] = 0;
    error_seen[slot] = 0;
    read_data[slot] = '0;
    waits[slot] = 0;
    address_time[slot] = 0;
    return id;
  endfunction

  function automatic int post_write(logic [11:0] addr, logic [31:0] data, int expect_response = OKAY);
    return post(AHB_TRANSFER, 1, addr, data, 3'd2, expect_response);
  endfunction

  function automatic int post_read(logic [11:0] addr, int expect_response = OKAY);
    return post(AHB_TRANSFER, 0, addr, '0, 3'd2, expect_response);
  endfunction

  // Posting with a bounded backlog, so that long loads never overrun the slots
  task automatic queue_write(logic [11:0] addr, logic [31:0] data, int expect_response = OKAY);
    int id;
    while (posted - completed > 64) begin
      @(posedge hclk);
    end
    id = post_write(addr, data, expect_response);
  endtask

  task automatic wait_done(int id);
    while (!done[id % SLOTS]) begin
      @(posedge hclk);
    end
  endtask

  task automatic wait_all();
    wait_done(posted - 1);
  endtask

  task automatic write(logic [11:0] addr, logic [31:0] data, int expect_response = OKAY);
    int id;
    id = post_write(addr, data, expect_response);
    wait_done(id);
  endtask

  task automatic read(logic [11:0] addr, output logic [31:0] data, input int expect_response = OKAY);
    int id;
    id = post_read(addr, expect_response);
    wait_done(id);
    data = read_data[id % SLOTS];
  endtask

  task automatic read_check(logic [11:0] addr, logic [31:0] expected, string name,
                            logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    int id;
    id = post_read(addr, OKAY);
    wait_done(id);
    value = read_data[id % SLOTS];
    if ((value & mask) !== (expected & mask) && !error_seen[id % SLOTS]) begin
      miss($sformatf("%s (%03h) reads %08h, expected %08h", name, addr, value & mask, expected & mask));
    end
  endtask

  function automatic bit response_error(int id);
    return error_seen[id % SLOTS];
  endfunction

  function automatic logic [31:0] response_data(int id);
    return read_data[id % SLOTS];
  endfunction

  function automatic int response_waits(int id);
    return waits[id % SLOTS];
  endfunction

  function automatic bit response_abandoned(int id);
    return abandoned[id % SLOTS];
  endfunction

  function automatic realtime response_time(int id);
    return done_time[id % SLOTS];
  endfunction

  // time of the rising edge that took the address phase
  function automatic realtime response_address_time(int id);
    return address_time[id % SLOTS];
  endfunction

  task automatic post_stalled_write(logic [11:0] addr, logic [31:0] data, int stall);
    int id;
    id = post(AHB_TRANSFER, 1, addr, data, 3'd2, OKAY);
    stall_cycles[id % SLOTS] = stall;
  endtask

  function automatic bit response_done(int id);
    return done[id % SLOTS];
  endfunction

  // hresetn asserted at once, between edges, and released with hclk after `cycles` rising edges
  function automatic void reset_now(int cycles);
    hresetn = 1'b0;
    reset_cycles = cycles;
  endfunction

  task automatic bus_reset(int cycles);
    reset_cycles = cycles;
    while (reset_cycles > 0 || !hresetn) begin
      @(posedge hclk);
    end
  endtask

  function automatic string transfer_text(int slot);
    return $sformatf("AHB %s %03h%s", request_write[slot] ? "write" : "read", request_addr[slot],
                     request_write[slot] ? $sformatf(" data %08h", request_data[slot]) : "");
  endfunction

  function automatic void finish_transfer(int slot);
    done[slot] = 1;
    done_time[slot] = $realtime;
    completed++;
    if (request_expect[slot] == OKAY && error_seen[slot]) begin
      miss($sformatf("%s answered ERROR, expected OKAY", transfer_text(slot)));
    end else if (request_expect[slot] == ERROR && !error_seen[slot]) begin
      miss($sformatf("%s answered OKAY, expected ERROR", transfer_text(slot)));
    end
    if (waits[slot] > WAIT_LIMIT + int'(error_seen[slot])) begin
      miss($sformatf("%s took %0d wait cycles", transfer_text(slot), waits[slot]));
    end
  endfunction

  // DRIVER
  // Inputs change a quarter period after the rising edge and outputs are sampled a quarter period
  // before the next, so the bench reads exactly what that edge will take.
  always @(posedge hclk) begin
    int slot;
    hclk_cycle++;
    #(quarter);
    low_at_edge = !hresetn;

    if (reset_cycles > 0) begin
      hresetn = 1'b0;
      reset_cycles--;
      if (address_id >= 0) begin
        abandoned[address_id % SLOTS] = 1;
        done[address_id % SLOTS] = 1;
        completed++;
        address_id = -1;
      end
      if (data_id >= 0) begin
        abandoned[data_id % SLOTS] = 1;
        done[data_id % SLOTS] = 1;
        completed++;
        data_id = -1;
      end
      error_first = 0;
      stall_left = 0;
      stall_now = 1'b0;
      drive_idle();
      hwdata = '0;
    end else begin
      hresetn = 1'b1;

      // data phase ended at this edge
      if (data_id >= 0 && sample_ready) begin
        slot = data_id % SLOTS;
        error_seen[slot] = sample_resp;
        read_data[slot] = sample_data;
        finish_transfer(slot);
        data_id = -1;
        error_first = 0;
      end else if (data_id >= 0) begin
        waits[data_id % SLOTS]++;
      end

      // address phase taken at this edge
      if (address_id >= 0 && sample_ready) begin
        slot = address_id % SLOTS;
        address_time[slot] = $realtime - quarter;
        if (request_kind[slot] == AHB_TRANSFER) begin
          data_id = address_id;
          last_address_cycle = hclk_cycle;
          hwdata = request_write[slot] ? request_data[slot] : 32'h0;
        end else begin
          done[slot] = 1;
          completed++;
          hwdata = '0;
        end
        address_id = -1;
      end else if (data_id < 0) begin
        hwdata = '0;
      end

      // next address phase
      if (address_id < 0 && issued < posted) begin
        address_id = issued;
        issued++;
        slot = address_id % SLOTS;
        haddr = request_addr[slot];
        hwrite = request_write[slot];
        hsize = request_size[slot];
        case (request_kind[slot])
          AHB_IDLE: begin
            hsel = 1'b1;
            htrans = 2'b00;
          end
          AHB_BUSY: begin
            hsel = 1'b1;
            htrans = 2'b01;
          end
          AHB_UNSELECTED: begin
            hsel = 1'b0;
            htrans = 2'b10;
          end
          default: begin
            hsel = 1'b1;
            htrans = 2'b10;
          end
        endcase
        stall_left = stall_cycles[slot];
      end else if (address_id < 0) begin
        drive_idle();
      end

      // another slave's wait state, which this slave sees as hready low
      if (stall_left > 0 && data_id < 0) begin
        stall_now = 1'b1;
        stall_left--;
      end else begin
        stall_now = 1'b0;
      end
    end

    #(quarter);
    #(quarter);
    sample();
  end

  assign hready = stall_now ? 1'b0 : hreadyout;

  // MONITOR
  always @(posedge irq) begin
    irq_rise_time = $realtime;
  end

  function automatic void sample();
    sample_readyout = hreadyout;
    sample_resp = hresp;
    sample_data = hrdata;
    sample_ready = hready;

    if (!armed || !hresetn) begin
      if (armed && low_at_edge && !hresetn && irq) begin
        miss("irq high while hresetn is low");
      end
      return;
    end

    if (data_id >= 0) begin
      if (hresp && !hreadyout) begin
        if (error_first) begin
          miss($sformatf("%s: hresp high with hreadyout low for two cycles", transfer_text(data_id % SLOTS)));
        end
        error_first = 1;
      end else if (hresp && hreadyout && !error_first) begin
        miss($sformatf("%s: ERROR in one cycle", transfer_text(data_id % SLOTS)));
      end else if (!hresp && error_first) begin
        miss($sformatf("%s: ERROR response not completed", transfer_text(data_id % SLOTS)));
      end
      if (!request_write[data_id % SLOTS] && hreadyout) begin
        // read data is valid here
      end else if (hrdata != 32'h0 && request_write[data_id % SLOTS]) begin
        miss($sformatf("%s: hrdata %08h in a write's data phase", transfer_text(data_id % SLOTS), hrdata));
      end
    end else begin
      if (!hreadyout || hresp) begin
        miss($sformatf("hreadyout %b hresp %b with no transfer in its data phase", hreadyout, hresp));
      end
      if (hrdata != 32'h0) begin
        miss($sformatf("hrdata %08h outside a read's data phase", hrdata));
      end
    end
  endfunction

endmodule
