// Hard-wired decoder of the fixed literal/length and distance codes, two literals per step.
module dse_fixed_decoder
  import dse_deflate_pkg::*;
(
  input  logic [17:0] bits,             // window, first stream bit in bit 0

  // LITERAL/LENGTH STEP
  output logic [2:0]  kind,             // ENTRY_LIT, ENTRY_LEN, ENTRY_EOB or ENTRY_INVALID
  output logic [1:0]  literal_count,
  output logic [15:0] literals,
  output logic [4:0]  consume,
  output logic [4:0]  length_index,
  output logic [3:0]  code_length,
  output logic [2:0]  extra,

  // DISTANCE STEP
  output logic        distance_invalid,
  output logic [4:0]  distance_symbol,
  output logic [3:0]  distance_extra_bits,
  output logic [4:0]  distance_consume
);

  // Literal codes are 8 bits (00110000 to 10111111) or 9 bits (110010000 and up), so the second
  // code of a step starts at bit 8 or 9. Both are decoded at once, and every control output is a
  // short function of the code bits rather than of the decoded symbol.
  function automatic logic is_short(input logic [8:0] slice);
    is_short = !slice[0] && !slice[1] && !(slice[2] && slice[3]);
  endfunction

  function automatic logic is_literal(input logic [8:0] slice);
    is_literal = !is_short(slice) && !(slice[0] && slice[1] && !slice[2] && !slice[3] && !slice[4]);
  endfunction

  function automatic logic is_long(input logic [8:0] slice);
    is_long = slice[0] && slice[1] && (slice[2] || slice[3] || slice[4]);
  endfunction

  // Byte of a literal code: 8-bit codes start at 0x30, 9-bit codes at 0x190 for byte 144
  function automatic logic [7:0] literal_byte(input logic [8:0] slice);
    logic [8:0] code9;
    code9 = reverse9(slice);
    if (is_long(slice)) begin
      literal_byte = code9[7:0];
    end else begin
      literal_byte = 8'(code9[8:1] - 8'h30);
    end
  endfunction

  logic [8:0] first;
  logic [6:0] code7;
  logic [2:0] code_low;
  logic       first_short;
  logic       first_literal;
  logic       first_long;
  logic       second8_literal;
  logic       second8_long;
  logic       second9_literal;
  logic       second9_long;
  logic       second_literal;

  assign first           = bits[8:0];
  assign code7           = {bits[0], bits[1], bits[2], bits[3], bits[4], bits[5], bits[6]};
  assign code_low        = {bits[5], bits[6], bits[7]};
  assign first_short     = is_short(first);
  assign first_literal   = is_literal(first);
  assign first_long      = is_long(first);
  assign second8_literal = is_literal(bits[16:8]);
  assign second8_long    = is_long(bits[16:8]);
  assign second9_literal = is_literal(bits[17:9]);
  assign second9_long    = is_long(bits[17:9]);
  assign second_literal  = first_long ? second9_literal : second8_literal;

  // LENGTH CODES
  // 7-bit codes 1 to 23 are symbols 257 to 279, and 8-bit codes 11000000 to 11000101 are 280 to 285.
  // Extra bits and consumed bits come from tables on the code bits, with no sum after the decode.
  logic [2:0] short_extra;
  logic [2:0] long_extra;
  logic [4:0] length_consume;

  always_comb begin
    case (code7)
      7'd9, 7'd10, 7'd11, 7'd12:   short_extra = 3'd1;
      7'd13, 7'd14, 7'd15, 7'd16:  short_extra = 3'd2;
      7'd17, 7'd18, 7'd19, 7'd20:  short_extra = 3'd3;
      7'd21, 7'd22, 7'd23:         short_extra = 3'd4;
      default:                     short_extra = 3'd0;
    endcase
    case (code_low)
      3'd0:                        long_extra = 3'd4;
      3'd1, 3'd2, 3'd3, 3'd4:      long_extra = 3'd5;
      default:                     long_extra = 3'd0;
    endcase
  end

  always_comb begin
    if (first_short) begin
      kind           = code7 == 7'd0 ? ENTRY_EOB : ENTRY_LEN;
      length_index   = 5'(code7 - 7'd1);
      code_length    = 4'd7;
      extra          = short_extra;
      length_consume = 5'd7 + {2'd0, short_extra};
    end else if (first_literal) begin
      kind           = ENTRY_LIT;
      length_index   = 5'd23 + {2'd0, code_low};
      code_length    = first_long ? 4'd9 : 4'd8;
      extra          = 3'd0;
      length_consume = 5'd8;
    end else begin
      kind           = code_low > 3'd5 ? ENTRY_INVALID : ENTRY_LEN;
      length_index   = 5'd23 + {2'd0, code_low};
      code_length    = 4'd8;
      extra          = long_extra;
      length_consume = 5'd8 + {2'd0, long_extra};
    end
  end

  assign literals = {first_long ? literal_byte(bits[17:9]) : literal_byte(bits[16:8]), literal_byte(first)};

  always_comb begin
    literal_count = 2'd1;
    consume       = first_literal ? (first_long ? 5'd9 : 5'd8) : length_consume;
    if (first_literal && second_literal) begin
      literal_count = 2'd2;
      case ({first_long, first_long ? second9_long : second8_long})
        2'b00:   consume = 5'd16;
        2'b01:   consume = 5'd17;
        2'b10:   consume = 5'd17;
        default: consume = 5'd18;
      endcase
    end
  end

  // DISTANCE
  logic [4:0] distance_code;

  assign distance_code       = {bits[0], bits[1], bits[2], bits[3], bits[4]};
  assign distance_symbol     = distance_code;
  assign distance_invalid    = distance_code > 5'd29;
  assign distance_extra_bits = distance_invalid ? 4'd0 : distance_extra(distance_code);
  assign distance_consume    = 5'd5 + {1'b0, distance_extra_bits};

endmodule
