// Sequencer and operation pipeline that turn tokens into reorder-buffer writes.
module dse_copy_engine
  import dse_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(ROB_DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 head_valid,
  input  logic [2:0]           head_kind,
  input  logic [63:0]          head_payload,
  output logic                 head_pop,
  input  logic [12:0]          rob_head_line,
  input  logic [SLOT_BITS-1:0] rob_head_slot,
  input  logic                 rob_free,         // the head line leaves the buffer at this edge
  input  logic                 record_room,
  output logic                 record_open,
  output logic [7:0]           record_tag,
  output logic [1:0]           record_format,
  output logic                 record_close,
  output logic [16:0]          record_end,
  output logic [3:0]           record_code,
  output logic [31:0]          record_check,
  output logic                 record_size_ok,
  input  logic                 member_room,
  output logic                 member_close,     // a gzip member ends and another follows
  output logic [16:0]          member_end,
  output logic [31:0]          member_check,
  output logic                 member_size_ok,
  output logic                 empty_member_bad, // an empty member's trailer is not zero
  output logic                 read_low,
  output logic                 read_high,
  output logic [12:0]          read_line,
  output logic [3:0]           read_offset,
  input  logic [127:0]         read_data,
  output logic                 merge_valid,
  output logic [16:0]          merge_prod,
  output logic [ROB_DEPTH:0]   merge_source_low,   // slots, then the history vector
  output logic [ROB_DEPTH:0]   merge_source_high,
  output logic [15:0]          merge_split,        // byte takes the low source line
  output logic [3:0]           merge_rotate,
  output logic [ROB_DEPTH-1:0] merge_slot_low,
  output logic [ROB_DEPTH-1:0] merge_slot_high,
  output logic [15:0]          merge_mask_low,
  output logic [15:0]          merge_mask_high,
  output logic [127:0]         merge_vector
);

  localparam logic [2:0] KIND_BEGIN = 3'd0;
  localparam logic [2:0] KIND_LIT = 3'd1;
  localparam logic [2:0] KIND_COPY = 3'd2;
  localparam logic [2:0] KIND_END = 3'd3;
  localparam logic [2:0] KIND_ERROR = 3'd4;
  localparam logic [2:0] KIND_MEMBER = 3'd5;

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    return (slot == SLOT_BITS'(ROB_DEPTH - 1)) ? '0 : slot + 1'b1;
  endfunction

  function automatic logic [SLOT_BITS-1:0] slot_after(input logic [SLOT_BITS-1:0] slot, input logic [3:0] lines);
    logic [4:0] sum;
    sum = 5'(slot) + 5'(lines);
    return (sum >= 5'(ROB_DEPTH)) ? SLOT_BITS'(sum - 5'(ROB_DEPTH)) : SLOT_BITS'(sum);
  endfunction

  // SEQUENCE STAGE
  logic [16:0]          dst;
  logic [SLOT_BITS-1:0] dst_slot;
  logic [4:0]           lines_used;     // lines from head_line up to the line of dst
  logic                 copy_active;
  logic [8:0]           copy_remaining;
  logic [15:0]          copy_distance;  // doubles while below 16
  logic [16:0]          copy_source;
  logic [4:0]           copy_length;    // the next chunk

  logic        token_begin;
  logic        token_lit;
  logic        token_copy;
  logic        token_close;
  logic        token_member;
  logic [8:0]  token_length;
  logic [15:0] token_distance;
  logic [4:0]  token_chunk;
  logic [2:0]  token_count;

  assign token_begin = head_valid && head_kind == KIND_BEGIN;
  assign token_lit = head_valid && head_kind == KIND_LIT;
  assign token_copy = head_valid && head_kind == KIND_COPY;
  assign token_close = head_valid && (head_kind == KIND_END || head_kind == KIND_ERROR);
  assign token_member = head_valid && head_kind == KIND_MEMBER;
  assign token_length = head_payload[24:16];
  assign token_distance = head_payload[15:0];
  assign token_chunk = head_payload[29:25];
  assign token_count = head_payload[34:32];

  logic [8:0]  chunk_remaining;
  logic [15:0] chunk_distance;
  logic [16:0] chunk_source;
  logic [16:0] chunk_source_next;
  logic [4:0]  chunk_length;
  logic        short_distance;
  logic        taking_chunk;
  logic [4:0]  write_length;
  logic [4:0]  end_offset;
  logic [16:0] dst_after;
  logic [16:0] dst_aligned;
  logic        room;
  logic        issue_write;
  logic        issue_close;
  logic        issue_begin;
  logic        new_line;
  logic        member_written;  // the gzip member has a byte

  assign chunk_remaining = copy_active ? copy_remaining : token_length;
  assign chunk_distance = copy_active ? copy_distance : token_distance;
  assign chunk_length = copy_active ? copy_length : token_chunk;
  assign chunk_source = copy_active ? copy_source : dst - {1'b0, token_distance};
  assign chunk_source_next = copy_active ? copy_source + 17'd16 : dst + 17'd16 - {1'b0, token_distance};
  assign short_distance = (chunk_distance[15:4] == 12'd0);
  assign taking_chunk = copy_active || token_copy;
  assign write_length = taking_chunk ? chunk_length : {2'd0, token_count};
  assign end_offset = {1'b0, dst[3:0]} + write_length;
  assign dst_after = dst + {12'd0, write_length};
  assign dst_aligned = (dst[3:0] == 4'd0) ? dst : {dst[16:4] + 13'd1, 4'd0};

  // An operation writes the line of dst and maybe the next one, and all must fit beside head_line.
  assign room = (end_offset > 5'd16) ? (lines_used <= 5'(ROB_DEPTH - 2)) : (lines_used <= 5'(ROB_DEPTH - 1));

  assign issue_write = (taking_chunk || token_lit) && room;
  assign issue_close = !copy_active && token_close;
  assign issue_begin = !copy_active && token_begin && record_room;
  assign new_line = issue_write ? (end_offset >= 5'd16) : (issue_close && dst[3:0] != 4'd0);

  always_comb begin
    head_pop = 1'b0;
    if (!copy_active && head_valid) begin
      if (token_begin) begin
        head_pop = record_room;
      end else if (token_lit || token_copy) begin
        head_pop = room;
      end else if (token_member) begin
        head_pop = member_room || !member_written;
      end else begin
        head_pop = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dst <= '0;
      dst_slot <= '0;
      lines_used <= '0;
    end else begin
      if (issue_write) begin
        dst <= dst_after;
      end else if (issue_close) begin
        dst <= dst_aligned;
      end
      if (new_line) begin
        dst_slot <= next_slot(dst_slot);
      end
      lines_used <= lines_used + {4'd0, new_line} - {4'd0, rob_free};
    end
  end

  // Bytes of the current gzip member, for its ISIZE
  logic [31:0] member_bytes;
  logic        member_empty;

  assign member_close = !copy_active && token_member && member_written && member_room;

  always_ff @(posedge clk) begin
    if (!rst_n || issue_begin || member_close) begin
      member_bytes <= '0;
    end else if (issue_write) begin
      member_bytes <= member_bytes + {27'd0, write_length};
    end
  end

  // A member with no bytes has a CRC and an ISIZE of zero, so its trailer is checked here and its
  // end takes no member entry of the output link. The link holds one member end, and an end at an
  // odd position waits for the next member's first byte, which lies behind this token.
  assign member_empty = !copy_active && token_member && !member_written;
  assign empty_member_bad = member_empty && head_payload != 64'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || issue_begin || member_close) begin
      member_written <= 1'b0;
    end else if (issue_write) begin
      member_written <= 1'b1;
    end
  end

  // The next chunk is min(remaining, 16, distance) with the distance as it will be.
  logic [8:0]  remaining_next;
  logic [15:0] distance_next;
  logic [4:0]  limit_next;

  assign remaining_next = chunk_remaining - {4'd0, chunk_length};
  assign distance_next = short_distance ? {chunk_distance[14:0], 1'b0} : chunk_distance;
  assign limit_next = (distance_next[15:4] == 12'd0) ? {1'b0, distance_next[3:0]} : 5'd16;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_active <= 1'b0;
      copy_remaining <= '0;
      copy_distance <= '0;
      copy_source <= '0;
      copy_length <= '0;
    end else if (issue_write && taking_chunk) begin
      copy_active <= (remaining_next != 9'd0);
      copy_remaining <= remaining_next;
      copy_distance <= distance_next;
      copy_source <= short_distance ? chunk_source : chunk_source_next;
      copy_length <= (remaining_next < {4'd0, limit_next}) ? remaining_next[4:0] : limit_next;
    end
  end

  // ADDRESS STAGE
  logic                 address_valid;
  logic                 address_copy;
  logic                 address_lit;
  logic [3:0]           address_offset;
  logic [4:0]           address_length;
  logic [16:0]          address_source;
  logic [31:0]          address_literal;
  logic [SLOT_BITS-1:0] address_slot;
  logic [16:0]          address_prod;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      address_copy <= 1'b0;
      address_lit <= 1'b0;
      address_offset <= '0;
      address_length <= '0;
      address_source <= '0;
      address_literal <= '0;
      address_slot <= '0;
      address_prod <= '0;
    end else begin
      address_valid <= issue_write || issue_close;
      address_copy <= issue_write && taking_chunk;
      address_lit <= issue_write && !taking_chunk;
      address_offset <= dst[3:0];
      address_length <= issue_write ? write_length : 5'd0;
      address_source <= chunk_source;
      address_literal <= head_payload[31:0];
      address_slot <= dst_slot;
      address_prod <= issue_write ? dst_after : dst_aligned;
    end
  end


  // BODY RECORDS
  assign record_open = issue_begin;
  assign record_tag = head_payload[7:0];
  assign record_format = head_payload[9:8];
  assign record_close = issue_close;
  assign record_end = dst;
  assign record_code = (head_kind == KIND_ERROR) ? head_payload[3:0] : ERR_NONE;
  assign record_check = head_payload[31:0];
  assign record_size_ok = (member_bytes == head_payload[63:32]);

  // A member ends at dst, without the line alignment of a body end.
  assign member_end = dst;
  assign member_check = head_payload[31:0];
  assign member_size_ok = record_size_ok;

  // A line two or more lines past head_line is still in the buffer at the merge, since at most
  // one line leaves per cycle, so its bank read is skipped.
  logic [12:0] lines_ahead;
  logic        spans;

  assign lines_ahead = address_source[16:4] - rob_head_line;
  assign spans = ({1'b0, address_source[3:0]} + address_length > 5'd16);
  assign read_low = address_copy && (lines_ahead[12] || lines_ahead < 13'd2);
  assign read_high = address_copy && spans && (lines_ahead[12] || lines_ahead == 13'd0);
  assign read_line = address_source[16:4];
  assign read_offset = address_source[3:0];

  // BANK SELECT STAGE
  logic                 select_valid;
  logic                 select_copy;
  logic                 select_lit;
  logic [3:0]           select_offset;
  logic [4:0]           select_length;
  logic [16:0]          select_source;
  logic [31:0]          select_literal;
  logic [SLOT_BITS-1:0] select_slot;
  logic [16:0]          select_prod;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_copy <= 1'b0;
      select_lit <= 1'b0;
      select_offset <= '0;
      select_length <= '0;
      select_source <= '0;
      select_literal <= '0;
      select_slot <= '0;
      select_prod <= '0;
    end else begin
      select_valid <= address_valid;
      select_copy <= address_copy;
      select_lit <= address_lit;
      select_offset <= address_offset;
      select_length <= address_length;
      select_source <= address_source;
      select_literal <= address_literal;
      select_slot <= address_slot;
      select_prod <= address_prod;
    end
  end

  // The choice between slot and history uses head_line as it will be in the merge cycle.
  logic [12:0]          source_lines;
  logic                 head_is_next;
  logic                 low_in_rob;
  logic                 high_in_rob;
  logic [SLOT_BITS-1:0] low_slot;
  logic [SLOT_BITS-1:0] high_slot;
  logic [3:0]           source_offset;
  logic [4:0]           select_end;
  logic [ROB_DEPTH:0]   source_low;
  logic [ROB_DEPTH:0]   source_high;
  logic [15:0]          split;
  logic [15:0]          mask_low;
  logic [15:0]          mask_high;

  assign source_lines = select_source[16:4] - rob_head_line;
  assign head_is_next = (source_lines == 13'h1FFF);
  assign low_in_rob = select_copy && !source_lines[12] && !(source_lines == 13'd0 && rob_free);
  assign high_in_rob = select_copy && (!source_lines[12] || head_is_next) && !(head_is_next && rob_free);
  assign low_slot = slot_after(rob_head_slot, source_lines[3:0]);
  assign high_slot = head_is_next ? rob_head_slot : next_slot(low_slot);
  assign source_offset = select_copy ? select_source[3:0] : 4'd0;
  assign select_end = {1'b0, select_offset} + select_length;

  always_comb begin
    source_low = '0;
    source_high = '0;
    source_low[low_in_rob ? (SLOT_BITS+1)'(low_slot) : (SLOT_BITS+1)'(ROB_DEPTH)] = 1'b1;
    source_high[high_in_rob ? (SLOT_BITS+1)'(high_slot) : (SLOT_BITS+1)'(ROB_DEPTH)] = 1'b1;
    for (int offset = 0; offset < 16; offset++) begin
      split[offset] = (4'(offset) >= source_offset);
      mask_low[offset] = (4'(offset) >= select_offset) && (5'(offset) < select_end);
      mask_high[offset] = (5'(offset) + 5'd16 < select_end);
    end
  end

  // MERGE STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_prod <= '0;
      merge_source_low <= '0;
      merge_source_high <= '0;
      merge_split <= '0;
      merge_rotate <= '0;
      merge_slot_low <= '0;
      merge_slot_high <= '0;
      merge_mask_low <= '0;
      merge_mask_high <= '0;
      merge_vector <= '0;
    end else begin
      merge_valid <= select_valid;
      merge_prod <= select_prod;
      merge_source_low <= source_low;
      merge_source_high <= source_high;
      merge_split <= split;
      merge_rotate <= select_offset - source_offset;
      merge_slot_low <= ROB_DEPTH'(1) << select_slot;
      merge_slot_high <= ROB_DEPTH'(1) << next_slot(select_slot);
      merge_mask_low <= mask_low;
      merge_mask_high <= mask_high;
      merge_vector <= select_lit ? {96'd0, select_literal} : read_data;
    end
  end

`ifndef SYNTHESIS
  // CHECKS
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

  // The history vector may stand in only for a source line whose bank was read.
  logic read_low_done;
  logic read_high_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_low_done <= 1'b0;
      read_high_done <= 1'b0;
    end else begin
      read_low_done <= read_low;
      read_high_done <= read_high;
    end
    if (rst_n && checks_armed) begin
      assert (13'(lines_used) == dst[16:4] - rob_head_line);
      assert (!select_copy || low_in_rob || read_low_done);
      assert (!select_copy || high_in_rob || read_high_done || {1'b0, select_source[3:0]} + select_length <= 5'd16);
    end
    if (rst_n && checks_armed && head_pop && token_lit) begin
      assert (token_count >= 3'd1 && token_count <= 3'd4);
    end
    if (rst_n && checks_armed && head_pop && token_copy) begin
      assert (token_length >= 9'd3 && token_length <= 9'd258);
      assert (token_distance >= 16'd1 && token_distance <= 16'd32768);
    end
    if (rst_n && checks_armed && head_pop && head_kind == KIND_ERROR) begin
      assert (head_payload[3:0] != ERR_NONE && head_payload[3:0] != ERR_TRAILER);
    end
  end
`endif

endmodule
