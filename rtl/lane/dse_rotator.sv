// Byte rotator that moves byte i of a 16-byte word to byte (i + amount) mod 16.
module dse_rotator (
  input  logic [127:0] data,
  input  logic [3:0]   amount,
  output logic [127:0] rotated
);

  logic [127:0] by1;
  logic [127:0] by2;
  logic [127:0] by4;

  // ONE BYTE, TWO, FOUR, EIGHT
  assign by1 = amount[0] ? {data[119:0], data[127:120]} : data;
  assign by2 = amount[1] ? {by1[111:0], by1[127:112]} : by1;
  assign by4 = amount[2] ? {by2[95:0], by2[127:96]} : by2;
  assign rotated = amount[3] ? {by4[63:0], by4[127:64]} : by4;

endmodule
