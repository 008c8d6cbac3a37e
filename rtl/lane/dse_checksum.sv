// Adler-32 and CRC-32 of the output bytes of a body or gzip member, two bytes per cycle.
module dse_checksum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,    // a data beat on the link
  input  logic        beat_pair,     // both bytes valid, else byte 0 alone
  input  logic [15:0] beat_data,
  input  logic        restart,       // terminal beat on the link
  input  logic        member_mark,   // a gzip member ends before the next byte, without a beat
  input  logic        member_split,  // a gzip member ends after byte 0 of this beat
  output logic        busy,
  output logic [31:0] adler,
  output logic [31:0] crc,
  output logic        member_valid,
  output logic [31:0] member_crc
);

  localparam int MODULUS = 65521;

  function automatic logic [31:0] crc_byte(input logic [31:0] state, input logic [7:0] value);
    logic [31:0] next;
    next = state ^ {24'd0, value};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      next = next[0] ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
    end
    return next;
  endfunction

  // BYTE SUMS
  logic       stage_valid;
  logic       stage_pair;
  logic       stage_mark;
  logic       stage_split;
  logic [7:0] stage_first;
  logic [7:0] stage_second;
  logic [8:0] stage_sum;     // bytes added to s1
  logic [9:0] stage_weight;  // bytes added to s2 beside s1

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      stage_valid <= 1'b0;
      stage_pair <= 1'b0;
      stage_mark <= 1'b0;
      stage_split <= 1'b0;
      stage_first <= '0;
      stage_second <= '0;
      stage_sum <= '0;
      stage_weight <= '0;
    end else begin
      stage_valid <= beat_valid;
      stage_pair <= beat_pair;
      stage_mark <= member_mark;
      stage_split <= member_split;
      stage_first <= beat_data[7:0];
      stage_second <= beat_data[15:8];
      if (beat_pair) begin
        stage_sum <= {1'b0, beat_data[7:0]} + {1'b0, beat_data[15:8]};
        stage_weight <= {1'b0, beat_data[7:0], 1'b0} + {2'b0, beat_data[15:8]};
      end else begin
        stage_sum <= {1'b0, beat_data[7:0]};
        stage_weight <= {2'b0, beat_data[7:0]};
      end
    end
  end

  // ADLER-32
  // The second sum follows one cycle behind the first, through the registered weighted term, so
  // each update has a single carry chain.
  logic [15:0] sum_low;
  logic [15:0] sum_high;
  logic [17:0] weighted;        // s1 once or twice, plus the byte weights
  logic        weighted_valid;
  logic [16:0] low_total;
  logic [15:0] low_next;
  logic [19:0] high_less [4];
  logic [15:0] high_next;

  assign low_total = {1'b0, sum_low} + {8'd0, stage_sum};

  always_comb begin
    low_next = (low_total >= 17'(MODULUS)) ? 16'(low_total - 17'(MODULUS)) : low_total[15:0];
    for (int multiple = 0; multiple < 4; multiple++) begin
      high_less[multiple] = {4'd0, sum_high} + {2'd0, weighted} - 20'(multiple * MODULUS);
    end
    if (!high_less[3][19]) begin
      high_next = high_less[3][15:0];
    end else if (!high_less[2][19]) begin
      high_next = high_less[2][15:0];
    end else if (!high_less[1][19]) begin
      high_next = high_less[1][15:0];
    end else begin
      high_next = high_less[0][15:0];
    end
  end

  // CRC-32
  // At a member end inside a beat, byte 0 closes the old member and byte 1 opens the new one.
  logic [31:0] crc_state;
  logic [31:0] crc_one;
  logic [31:0] crc_two;
  logic [31:0] crc_fresh;

  assign crc_one = crc_byte(crc_state, stage_first);
  assign crc_two = crc_byte(crc_one, stage_second);
  assign crc_fresh = crc_byte(32'hFFFFFFFF, stage_second);

  assign member_valid = stage_mark || (stage_valid && stage_split);
  assign member_crc = stage_mark ? ~crc_state : ~crc_one;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      sum_low <= 16'd1;
      sum_high <= 16'd0;
      weighted <= '0;
      weighted_valid <= 1'b0;
      crc_state <= 32'hFFFFFFFF;
    end else begin
      weighted_valid <= stage_valid;
      if (stage_valid) begin
        sum_low <= low_next;
        weighted <= (stage_pair ? {1'b0, sum_low, 1'b0} : {2'b0, sum_low}) + {8'd0, stage_weight};
      end
      if (stage_mark) begin
        crc_state <= 32'hFFFFFFFF;
      end else if (stage_valid && stage_split) begin
        crc_state <= crc_fresh;
      end else if (stage_valid) begin
        crc_state <= stage_pair ? crc_two : crc_one;
      end
      if (weighted_valid) begin
        sum_high <= high_next;
      end
    end
  end

  assign busy = beat_valid || stage_valid || weighted_valid || restart || member_mark || stage_mark;
  assign adler = {sum_high, sum_low};
  assign crc = ~crc_state;

endmodule
