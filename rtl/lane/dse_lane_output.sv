// Output link of a lane: body records, internal credits, data beats and the terminal beat.
module dse_lane_output
  import dse_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(ROB_DEPTH),
  localparam int CREDIT_BITS = $clog2(LANE_CREDITS + 1)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 record_open,
  input  logic [7:0]           record_tag,
  input  logic [1:0]           record_format,
  input  logic                 record_close,
  input  logic [16:0]          record_end,
  input  logic [3:0]           record_code,
  input  logic [31:0]          record_check,
  input  logic                 record_size_ok,
  output logic                 record_room,
  input  logic                 member_close,
  input  logic [16:0]          member_end,
  input  logic [31:0]          member_check,
  input  logic                 member_size_ok,
  output logic                 member_room,
  input  logic                 empty_member_bad,
  input  logic [16:0]          prod,
  output logic [12:0]          send_line,
  output logic [SLOT_BITS-1:0] send_slot,
  output logic [2:0]           send_pair,
  input  logic [15:0]          send_data,
  output logic                 credit_wait,
  output logic                 out_valid,
  output logic [15:0]          out_data,
  output logic [1:0]           out_keep,
  output logic                 out_last,
  output logic                 out_error,
  output logic [7:0]           out_tag,
  input  logic                 out_credit
);

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    return (slot == SLOT_BITS'(ROB_DEPTH - 1)) ? '0 : slot + 1'b1;
  endfunction

  // BODY RECORDS
  // Two records, so the sequencer can open the next body while this one drains.
  logic        open_pointer;   // record for the next BEGIN
  logic        send_pointer;   // record being sent
  logic [1:0]  records;
  logic [7:0]  tag [2];
  logic [1:0]  format [2];
  logic [1:0]  closed;
  logic [16:0] end_position [2];
  logic [3:0]  code [2];
  logic [31:0] check [2];
  logic [1:0]  size_ok;
  logic        pop;

  assign record_room = (records != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_pointer <= 1'b0;
      send_pointer <= 1'b0;
      records <= '0;
      closed <= '0;
      tag[0] <= '0;
      tag[1] <= '0;
      format[0] <= '0;
      format[1] <= '0;
    end else begin
      if (record_open) begin
        open_pointer <= !open_pointer;
        tag[open_pointer] <= record_tag;
        format[open_pointer] <= record_format;
        closed[open_pointer] <= 1'b0;
      end
      if (record_close) begin
        closed[!open_pointer] <= 1'b1;
      end
      if (pop) begin
        send_pointer <= !send_pointer;
      end
      records <= records + {1'b0, record_open} - {1'b0, pop};
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_record
    logic        record_clock;
    logic [16:0] end_value;
    logic [3:0]  code_value;
    logic [31:0] check_value;
    logic        size_value;

    dse_clock_gate u_gate (
      .clk        (clk),
      .enable     (!rst_n || (record_close && open_pointer != 1'(index))),
      .test_enable(scan_en),
      .gclk       (record_clock)
    );

    always_ff @(posedge record_clock) begin
      if (!rst_n) begin
        end_value <= '0;
        code_value <= '0;
        check_value <= '0;
        size_value <= 1'b0;
      end else begin
        end_value <= record_end;
        code_value <= record_code;
        check_value <= record_check;
        size_value <= record_size_ok;
      end
    end

    assign end_position[index] = end_value;
    assign code[index] = code_value;
    assign check[index] = check_value;
    assign size_ok[index] = size_value;
  end

  // BEAT CHOICE
  logic [16:0] send;
  logic [8:0]  remaining;  // a closed body's bytes are all in the buffer, so nine bits suffice
  logic [8:0]  available;
  logic        present;
  logic        at_end;
  logic        last_byte;
  logic        data_ready;
  logic        final_ready;
  logic        end_aligned;
  logic [CREDIT_BITS-1:0] credits;
  logic        credit_pulse;
  logic        send_beat;
  logic        checksum_busy;
  logic [31:0] adler;
  logic [31:0] crc;
  logic        trailer_bad;
  logic [3:0]  final_code;
  logic [16:0] send_next;
  logic        member_here;
  logic        member_inside;
  logic        member_held;
  logic [1:0]  member_bad;

  assign present = (records != 2'd0);
  assign remaining = end_position[send_pointer][8:0] - send[8:0];
  assign available = prod[8:0] - send[8:0];
  assign at_end = closed[send_pointer] && remaining == 9'd0;
  assign last_byte = closed[send_pointer] && remaining == 9'd1;
  assign data_ready = present && !at_end && !member_here
                      && (available[8:1] != 8'd0 || (last_byte && available != 9'd0));
  assign final_ready = present && at_end && end_aligned && !checksum_busy && !member_held;
  assign send_beat = (data_ready || final_ready) && credits != '0;
  assign credit_wait = (data_ready || final_ready) && credits == '0;
  assign pop = send_beat && at_end;

  // The record closes in the sequence stage, three cycles before the body's line alignment reaches
  // the buffer. A body that ends inside a line holds its terminal beat until prod has moved past the
  // end, because the beat moves send to the next line and send must never pass prod.
  assign end_aligned = (send[3:0] == 4'd0) || (available != 9'd0);

  // A trailer mismatch of an earlier member comes first in the stream, so it wins over later errors.
  always_comb begin
    trailer_bad = 1'b0;
    if (format[send_pointer] == FORMAT_ZLIB) begin
      trailer_bad = (adler != check[send_pointer]);
    end
    if (format[send_pointer] == FORMAT_GZIP) begin
      trailer_bad = (crc != check[send_pointer]) || !size_ok[send_pointer];
    end
    if (member_bad[send_pointer]) begin
      final_code = ERR_TRAILER;
    end else if (code[send_pointer] != ERR_NONE) begin
      final_code = code[send_pointer];
    end else if (trailer_bad) begin
      final_code = ERR_TRAILER;
    end else begin
      final_code = ERR_NONE;
    end
  end

  // A data beat leaves the line after its last pair, and the terminal beat leaves a partly sent line.
  logic line_done;

  assign line_done = at_end ? (send[3:0] != 4'd0) : (send[3:1] == 3'd7 && !last_byte);

  always_comb begin
    if (line_done) begin
      send_next = {send[16:4] + 13'd1, 4'd0};
    end else if (at_end) begin
      send_next = send;
    end else begin
      send_next = send + (last_byte ? 17'd1 : 17'd2);
    end
  end

  assign send_line = send[16:4];
  assign send_pair = send[3:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send <= '0;
      send_slot <= '0;
    end else if (send_beat) begin
      send <= send_next;
      if (line_done) begin
        send_slot <= next_slot(send_slot);
      end
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= 1'b0;
      credits <= CREDIT_BITS'(LANE_CREDITS);
    end else begin
      credit_pulse <= out_credit;
      credits <= credits + CREDIT_BITS'(credit_pulse) - CREDIT_BITS'(send_beat);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n || !send_beat) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_keep <= '0;
      out_last <= 1'b0;
      out_error <= 1'b0;
      out_tag <= '0;
    end else begin
      out_valid <= 1'b1;
      out_tag <= tag[send_pointer];
      out_last <= at_end;
      if (at_end) begin
        out_data <= {12'd0, final_code};
        out_keep <= 2'b00;
        out_error <= (final_code != ERR_NONE);
      end else begin
        out_data <= last_byte ? {8'd0, send_data[7:0]} : send_data;
        out_keep <= last_byte ? 2'b01 : 2'b11;
        out_error <= 1'b0;
      end
    end
  end

  // GZIP MEMBERS
  // One member end waits at a time, for the record that the sequencer has open. When send reaches
  // it, the link sends nothing for a cycle and marks the checksum, and a pair beat that straddles it
  // is split there instead. Like the remaining count, the position needs nine bits.
  logic        member_pending;
  logic        member_fired;
  logic        member_record;
  logic [8:0]  member_position;
  logic [31:0] member_expected;
  logic        member_size;
  logic        member_ours;
  logic        member_mark;
  logic        member_split;
  logic        member_checked;
  logic [31:0] member_crc;

  assign member_room = !member_pending;
  assign member_held = member_pending && member_record == send_pointer;
  assign member_ours = member_held && !member_fired && present;
  assign member_here = member_ours && member_position == send[8:0];
  assign member_inside = member_ours && member_position == send[8:0] + 9'd1 && !last_byte;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      member_pending <= 1'b0;
      member_fired <= 1'b0;
      member_mark <= 1'b0;
      member_split <= 1'b0;
      member_bad <= '0;
    end else begin
      member_mark <= member_here;
      member_split <= send_beat && member_inside;
      if (member_close) begin
        member_pending <= 1'b1;
        member_fired <= 1'b0;
      end else begin
        if (member_here || (send_beat && member_inside)) begin
          member_fired <= 1'b1;
        end
        if (member_checked) begin
          member_pending <= 1'b0;
        end
      end
      if (record_open) begin
        member_bad[open_pointer] <= 1'b0;
      end
      if (member_checked && (member_crc != member_expected || !member_size)) begin
        member_bad[member_record] <= 1'b1;
      end
      if (empty_member_bad) begin
        member_bad[!open_pointer] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (member_close) begin
      member_record <= !open_pointer;
      member_position <= member_end[8:0];
      member_expected <= member_check;
      member_size <= member_size_ok;
    end
  end

  // CHECKSUMS
  dse_checksum u_checksum (
    .clk         (clk),
    .rst_n       (rst_n),
    .beat_valid  (out_valid && out_keep[0]),
    .beat_pair   (out_keep[1]),
    .beat_data   (out_data),
    .restart     (out_valid && out_last),
    .member_mark (member_mark),
    .member_split(member_split),
    .busy        (checksum_busy),
    .adler       (adler),
    .crc         (crc),
    .member_valid(member_checked),
    .member_crc  (member_crc)
  );

`ifndef SYNTHESIS
  // Checks start after a reset of five cycles. From the power-up state the reset copies can pulse
  // for a cycle, which resets the units one after another.
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (credits <= CREDIT_BITS'(LANE_CREDITS));
      assert (prod - send < 17'd256);
      assert (!present || !closed[send_pointer] || end_position[send_pointer] - send < 17'd256);
      assert (!record_open || record_room);
      assert (!record_close || records != 2'd0);
      assert (!member_close || !member_pending);
      assert (!member_checked || member_pending);
    end
  end
`endif

endmodule
