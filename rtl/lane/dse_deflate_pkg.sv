// Deflate constants, table entry formats and step kinds of the lane decoder.
package dse_deflate_pkg;

  // STEP KINDS
  localparam logic [2:0] STEP_BEGIN = 3'd0;
  localparam logic [2:0] STEP_LIT   = 3'd1;
  localparam logic [2:0] STEP_LEN   = 3'd2;
  localparam logic [2:0] STEP_DIST  = 3'd3;
  localparam logic [2:0] STEP_END   = 3'd4;
  localparam logic [2:0] STEP_ERROR = 3'd5;

  // TOKEN KINDS
  localparam logic [2:0] TOK_BEGIN = 3'd0;
  localparam logic [2:0] TOK_LIT   = 3'd1;
  localparam logic [2:0] TOK_COPY  = 3'd2;
  localparam logic [2:0] TOK_END   = 3'd3;
  localparam logic [2:0] TOK_ERROR = 3'd4;

  // FIRST-LEVEL ENTRY KINDS
  localparam logic [2:0] ENTRY_LIT     = 3'd0;
  localparam logic [2:0] ENTRY_LEN     = 3'd1;
  localparam logic [2:0] ENTRY_EOB     = 3'd2;
  localparam logic [2:0] ENTRY_LONG    = 3'd3;
  localparam logic [2:0] ENTRY_INVALID = 3'd4;

  // DISTANCE ENTRY KINDS
  localparam logic [1:0] DENTRY_CODE    = 2'd0;
  localparam logic [1:0] DENTRY_LONG    = 2'd1;
  localparam logic [1:0] DENTRY_INVALID = 2'd2;

  // Sorted literal/length symbols start at this entry of the third macro
  localparam logic [9:0] SORTED_BASE = 10'd512;

  function automatic logic [8:0] length_base(input logic [4:0] index);
    case (index)
      5'd0:  length_base = 9'd3;
      5'd1:  length_base = 9'd4;
      5'd2:  length_base = 9'd5;
      5'd3:  length_base = 9'd6;
      5'd4:  length_base = 9'd7;
      5'd5:  length_base = 9'd8;
      5'd6:  length_base = 9'd9;
      5'd7:  length_base = 9'd10;
      5'd8:  length_base = 9'd11;
      5'd9:  length_base = 9'd13;
      5'd10: length_base = 9'd15;
      5'd11: length_base = 9'd17;
      5'd12: length_base = 9'd19;
      5'd13: length_base = 9'd23;
      5'd14: length_base = 9'd27;
      5'd15: length_base = 9'd31;
      5'd16: length_base = 9'd35;
      5'd17: length_base = 9'd43;
      5'd18: length_base = 9'd51;
      5'd19: length_base = 9'd59;
      5'd20: length_base = 9'd67;
      5'd21: length_base = 9'd83;
      5'd22: length_base = 9'd99;
      5'd23: length_base = 9'd115;
      5'd24: length_base = 9'd131;
      5'd25: length_base = 9'd163;
      5'd26: length_base = 9'd195;
      5'd27: length_base = 9'd227;
      default: length_base = 9'd258;
    endcase
  endfunction

  // Extra bits of length symbol 257 + index
  function automatic logic [2:0] length_extra(input logic [4:0] index);
    if (index < 5'd8 || index == 5'd28) begin
      length_extra = 3'd0;
    end else begin
      length_extra = 3'(index[4:2] - 3'd1);
    end
  endfunction

  function automatic logic [15:0] distance_base(input logic [4:0] symbol);
    case (symbol)
      5'd0:  distance_base = 16'd1;
      5'd1:  distance_base = 16'd2;
      5'd2:  distance_base = 16'd3;
      5'd3:  distance_base = 16'd4;
      5'd4:  distance_base = 16'd5;
      5'd5:  distance_base = 16'd7;
      5'd6:  distance_base = 16'd9;
      5'd7:  distance_base = 16'd13;
      5'd8:  distance_base = 16'd17;
      5'd9:  distance_base = 16'd25;
      5'd10: distance_base = 16'd33;
      5'd11: distance_base = 16'd49;
      5'd12: distance_base = 16'd65;
      5'd13: distance_base = 16'd97;
      5'd14: distance_base = 16'd129;
      5'd15: distance_base = 16'd193;
      5'd16: distance_base = 16'd257;
      5'd17: distance_base = 16'd385;
      5'd18: distance_base = 16'd513;
      5'd19: distance_base = 16'd769;
      5'd20: distance_base = 16'd1025;
      5'd21: distance_base = 16'd1537;
      5'd22: distance_base = 16'd2049;
      5'd23: distance_base = 16'd3073;
      5'd24: distance_base = 16'd4097;
      5'd25: distance_base = 16'd6145;
      5'd26: distance_base = 16'd8193;
      5'd27: distance_base = 16'd12289;
      5'd28: distance_base = 16'd16385;
      default: distance_base = 16'd24577;
    endcase
  endfunction

  function automatic logic [3:0] distance_extra(input logic [4:0] symbol);
    if (symbol < 5'd4) begin
      distance_extra = 4'd0;
    end else begin
      distance_extra = 4'(symbol[4:1] - 4'd1);
    end
  endfunction

  // Extra bits of any literal/length symbol
  function automatic logic [2:0] symbol_extra(input logic [8:0] symbol);
    if (symbol > 9'd256) begin
      symbol_extra = length_extra(5'(symbol - 9'd257));
    end else begin
      symbol_extra = 3'd0;
    end
  endfunction

  function automatic logic [8:0] reverse9(input logic [8:0] value);
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      reverse9[bit_index] = value[8 - bit_index];
    end
  endfunction

  function automatic logic [14:0] reverse15(input logic [14:0] value);
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      reverse15[bit_index] = value[14 - bit_index];
    end
  endfunction

  // Byte count of a prefix keep mask
  function automatic logic [2:0] keep_bytes(input logic [3:0] keep);
    if (keep[3]) begin
      keep_bytes = 3'd4;
    end else if (keep[2]) begin
      keep_bytes = 3'd3;
    end else if (keep[1]) begin
      keep_bytes = 3'd2;
    end else if (keep[0]) begin
      keep_bytes = 3'd1;
    end else begin
      keep_bytes = 3'd0;
    end
  endfunction

endpackage
