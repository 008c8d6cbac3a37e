// Shared sizes, link widths and error codes of the decompress-and-scan subsystem.
package dse_pkg;

  // SIZES
  localparam int ROB_DEPTH      = 4;   // reorder-buffer lines of 16 bytes in each lane; set from the first synthesis
  localparam int LANE_CREDITS   = 13;  // internal credits of a lane: the 13-cycle internal credit loop
  localparam int EGRESS_DEPTH   = 13;  // egress FIFO depth per channel, equal to LANE_CREDITS
  localparam int EG_CREDITS     = 8;   // downstream buffer depth per east channel
  localparam int LANES          = 4;

  // SCAN CHAINS
  localparam int LANE_CHAINS    = 5;
  localparam int SCAN_CHAINS    = 2;
  localparam int TOP_CHAINS     = 4;
  localparam int ALL_CHAINS     = LANES * LANE_CHAINS + SCAN_CHAINS + TOP_CHAINS;

  // BODY FORMATS
  localparam logic [1:0] FORMAT_RAW  = 2'd0;
  localparam logic [1:0] FORMAT_ZLIB = 2'd1;
  localparam logic [1:0] FORMAT_GZIP = 2'd2;

  // ERROR CODES
  localparam logic [3:0] ERR_NONE        = 4'd0;
  localparam logic [3:0] ERR_BLOCK_TYPE  = 4'd1;
  localparam logic [3:0] ERR_STORED_LEN  = 4'd2;
  localparam logic [3:0] ERR_CODE_SET    = 4'd3;
  localparam logic [3:0] ERR_SYMBOL      = 4'd4;
  localparam logic [3:0] ERR_DISTANCE    = 4'd5;
  localparam logic [3:0] ERR_HEADER      = 4'd6;
  localparam logic [3:0] ERR_TRAILER     = 4'd7;
  localparam logic [3:0] ERR_TRUNCATED   = 4'd8;
  localparam logic [3:0] ERR_EXCESS      = 4'd9;
  localparam logic [3:0] ERR_FORMAT      = 4'd10;

endpackage
