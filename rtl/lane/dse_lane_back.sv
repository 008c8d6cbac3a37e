// Output half of a lane: token FIFO, copy engine, history, reorder buffer, output link and registers.
module dse_lane_back
  import dse_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tok_valid,
  input  logic [2:0]  tok_kind,
  input  logic [31:0] tok_data,
  input  logic [31:0] tok_aux,
  input  logic [2:0]  tok_count,
  input  logic [8:0]  tok_len,
  input  logic [15:0] tok_dist,
  output logic        tok_ready,
  input  logic [31:0] in_bytes,
  input  logic [31:0] out_bytes,
  input  logic        block_seen,
  input  logic        header_busy,
  input  logic        body_open,
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic [1:0]  out_keep,
  output logic        out_last,
  output logic        out_error,
  output logic [7:0]  out_tag,
  input  logic        out_credit,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        sts_ack,
  output logic        sts_err,
  output logic [31:0] sts_rdata
);

  localparam int SLOT_BITS = $clog2(ROB_DEPTH);

  // TOKEN FIFO
  logic        head_valid;
  logic [2:0]  head_kind;
  logic [63:0] head_payload;
  logic        head_pop;

  dse_lane_back_fifo u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .tok_valid   (tok_valid),
    .tok_kind    (tok_kind),
    .tok_data    (tok_data),
    .tok_aux     (tok_aux),
    .tok_count   (tok_count),
    .tok_len     (tok_len),
    .tok_dist    (tok_dist),
    .tok_ready   (tok_ready),
    .head_valid  (head_valid),
    .head_kind   (head_kind),
    .head_payload(head_payload),
    .head_pop    (head_pop)
  );

  // COPY ENGINE
  logic [12:0]          head_line;
  logic [SLOT_BITS-1:0] head_slot;
  logic                 head_free;
  logic                 record_room;
  logic                 record_open;
  logic [7:0]           record_tag;
  logic [1:0]           record_format;
  logic                 record_close;
  logic [16:0]          record_end;
  logic [3:0]           record_code;
  logic [31:0]          record_check;
  logic                 record_size_ok;
  logic                 member_room;
  logic                 member_close;
  logic [16:0]          member_end;
  logic [31:0]          member_check;
  logic                 member_size_ok;
  logic                 empty_member_bad;
  logic                 read_low;
  logic                 read_high;
  logic [12:0]          read_line;
  logic [3:0]           read_offset;
  logic [127:0]         read_data;
  logic                 merge_valid;
  logic [16:0]          merge_prod;
  logic [ROB_DEPTH:0]   merge_source_low;
  logic [ROB_DEPTH:0]   merge_source_high;
  logic [15:0]          merge_split;
  logic [3:0]           merge_rotate;
  logic [ROB_DEPTH-1:0] merge_slot_low;
  logic [ROB_DEPTH-1:0] merge_slot_high;
  logic [15:0]          merge_mask_low;
  logic [15:0]          merge_mask_high;
  logic [127:0]         merge_vector;

  dse_copy_engine u_copy (
    .clk              (clk),
    .rst_n            (rst_n),
    .head_valid       (head_valid),
    .head_kind        (head_kind),
    .head_payload     (head_payload),
    .head_pop         (head_pop),
    .rob_head_line    (head_line),
    .rob_head_slot    (head_slot),
    .rob_free         (head_free),
    .record_room      (record_room),
    .record_open      (record_open),
    .record_tag       (record_tag),
    .record_format    (record_format),
    .record_close     (record_close),
    .record_end       (record_end),
    .record_code      (record_code),
    .record_check     (record_check),
    .record_size_ok   (record_size_ok),
    .member_room      (member_room),
    .member_close     (member_close),
    .member_end       (member_end),
    .member_check     (member_check),
    .member_size_ok   (member_size_ok),
    .empty_member_bad (empty_member_bad),
    .read_low         (read_low),
    .read_high        (read_high),
    .read_line        (read_line),
    .read_offset      (read_offset),
    .read_data        (read_data),
    .merge_valid      (merge_valid),
    .merge_prod       (merge_prod),
    .merge_source_low (merge_source_low),
    .merge_source_high(merge_source_high),
    .merge_split      (merge_split),
    .merge_rotate     (merge_rotate),
    .merge_slot_low   (merge_slot_low),
    .merge_slot_high  (merge_slot_high),
    .merge_mask_low   (merge_mask_low),
    .merge_mask_high  (merge_mask_high),
    .merge_vector     (merge_vector)
  );

  // HISTORY
  logic         write_request;
  logic [12:0]  write_line;
  logic [127:0] write_data;
  logic         write_grant;

  dse_history u_history (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_low     (read_low),
    .read_high    (read_high),
    .read_line    (read_line[10:0]),
    .read_offset  (read_offset),
    .write_request(write_request),
    .write_line   (write_line[10:0]),
    .write_data   (write_data),
    .write_grant  (write_grant),
    .read_data    (read_data)
  );

  // REORDER BUFFER
  logic [16:0]          prod;
  logic [12:0]          send_line;
  logic [SLOT_BITS-1:0] send_slot;
  logic [2:0]           send_pair;
  logic [15:0]          send_data;

  dse_rob u_rob (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .merge_valid      (merge_valid),
    .merge_prod       (merge_prod),
    .merge_source_low (merge_source_low),
    .merge_source_high(merge_source_high),
    .merge_split      (merge_split),
    .merge_rotate     (merge_rotate),
    .merge_slot_low   (merge_slot_low),
    .merge_slot_high  (merge_slot_high),
    .merge_mask_low   (merge_mask_low),
    .merge_mask_high  (merge_mask_high),
    .merge_vector     (merge_vector),
    .prod             (prod),
    .head_line        (head_line),
    .head_slot        (head_slot),
    .head_free        (head_free),
    .write_request    (write_request),
    .write_line       (write_line),
    .write_data       (write_data),
    .write_grant      (write_grant),
    .send_line        (send_line),
    .send_slot        (send_slot),
    .send_pair        (send_pair),
    .send_data        (send_data)
  );

  // OUTPUT LINK
  logic credit_wait;

  dse_lane_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .record_open   (record_open),
    .record_tag    (record_tag),
    .record_format (record_format),
    .record_close  (record_close),
    .record_end    (record_end),
    .record_code   (record_code),
    .record_check  (record_check),
    .record_size_ok(record_size_ok),
    .record_room   (record_room),
    .member_close  (member_close),
    .member_end    (member_end),
    .member_check  (member_check),
    .member_size_ok(member_size_ok),
    .member_room   (member_room),
    .empty_member_bad(empty_member_bad),
    .prod          (prod),
    .send_line     (send_line),
    .send_slot     (send_slot),
    .send_pair     (send_pair),
    .send_data     (send_data),
    .credit_wait   (credit_wait),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_keep      (out_keep),
    .out_last      (out_last),
    .out_error     (out_error),
    .out_tag       (out_tag),
    .out_credit    (out_credit)
  );

  // REGISTERS
  dse_lane_regs u_regs (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .sts_ack    (sts_ack),
    .sts_err    (sts_err),
    .sts_rdata  (sts_rdata),
    .body_open  (body_open),
    .body_done  (out_valid && out_last),
    .body_code  (out_data[3:0]),
    .body_tag   (out_tag),
    .block_seen (block_seen),
    .header_busy(header_busy),
    .credit_wait(credit_wait),
    .in_bytes   (in_bytes),
    .out_bytes  (out_bytes)
  );

endmodule
