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

  // Extra bits of length symbol 257 + index
  function automatic logic [2:0] length_extra(input logic [4:0] index);
    case (index)
      5'd8, 5'd9, 5'd10, 5'd11:     length_extra = 3'd1;
      5'd12, 5'd13, 5'd14, 5'd15:   length_extra = 3'd2;
      5'd16, 5'd17, 5'd18, 5'd19:   length_extra = 3'd3;
      5'd20, 5'd21, 5'd22, 5'd23:   length_extra = 3'd4;
      5'd24, 5'd25, 5'd26, 5'd27:   length_extra = 3'd5;
      default:                      length_extra = 3'd0;
    endcase
  endfunction

  function automatic logic [3:0] distance_extra(input logic [4:0] symbol);
    if (symbol < 5'd4) begin
      distance_extra = 4'd0;
    end else begin
      distance_extra = 4'(symbol[4:1] - 4'd1);
    end
  endfunction

  // Extra bits of any literal/length symbol. Symbols 256 to 287 differ in their low five bits only,
  // so the table is indexed by those and needs no subtraction.
  function automatic logic [2:0] symbol_extra(input logic [8:0] symbol);
    symbol_extra = 3'd0;
    if (symbol[8:5] == 4'b1000) begin
      case (symbol[4:0])
        5'd9, 5'd10, 5'd11, 5'd12:    symbol_extra = 3'd1;
        5'd13, 5'd14, 5'd15, 5'd16:   symbol_extra = 3'd2;
        5'd17, 5'd18, 5'd19, 5'd20:   symbol_extra = 3'd3;
        5'd21, 5'd22, 5'd23, 5'd24:   symbol_extra = 3'd4;
        5'd25, 5'd26, 5'd27, 5'd28:   symbol_extra = 3'd5;
        default:                      symbol_extra = 3'd0;
      endcase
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
