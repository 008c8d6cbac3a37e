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

  // First code of a window slice as symbol and length
  function automatic logic [12:0] fixed_code(input logic [8:0] slice);
    logic [6:0] code7;
    logic [7:0] code8;
    logic [8:0] code9;
    code9 = reverse9(slice);
    code8 = code9[8:1];
    code7 = code9[8:2];
    if (code7 < 7'd24) begin
      fixed_code = {9'(9'd256 + {2'd0, code7}), 4'd7};
    end else if (code8 < 8'hC0) begin
      fixed_code = {9'({1'b0, code8} - 9'h030), 4'd8};
    end else if (code8 < 8'hC8) begin
      fixed_code = {9'({1'b0, code8} + 9'd88), 4'd8};
    end else begin
      fixed_code = {9'(code9 - 9'h100), 4'd9};
    end
  endfunction

  logic [8:0] first_symbol;
  logic [3:0] first_length;
  logic [8:0] second_symbol;
  logic [3:0] second_length;
  logic [8:0] second_slice;

  assign {first_symbol, first_length} = fixed_code(bits[8:0]);

  always_comb begin
    case (first_length)
      4'd7:    second_slice = bits[15:7];
      4'd8:    second_slice = bits[16:8];
      default: second_slice = bits[17:9];
    endcase
  end

  assign {second_symbol, second_length} = fixed_code(second_slice);

  // LITERAL/LENGTH
  logic [4:0] first_index;

  assign first_index  = 5'(first_symbol - 9'd257);
  assign length_index = first_index;
  assign code_length  = first_length;
  assign extra        = (first_symbol > 9'd256 && first_symbol < 9'd286) ? length_extra(first_index) : 3'd0;
  assign literals     = {second_symbol[7:0], first_symbol[7:0]};

  always_comb begin
    literal_count = 2'd1;
    consume       = {1'b0, first_length};
    if (first_symbol < 9'd256) begin
      kind = ENTRY_LIT;
      if (second_symbol < 9'd256) begin
        literal_count = 2'd2;
        consume       = {1'b0, first_length} + {1'b0, second_length};
      end
    end else if (first_symbol == 9'd256) begin
      kind = ENTRY_EOB;
    end else if (first_symbol < 9'd286) begin
      kind    = ENTRY_LEN;
      consume = {1'b0, first_length} + {2'b0, extra};
    end else begin
      kind = ENTRY_INVALID;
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
