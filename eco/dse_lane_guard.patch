--- a/rtl/common/dse_pkg.sv
+++ b/rtl/common/dse_pkg.sv
@@ -31,5 +31,6 @@
   localparam logic [3:0] ERR_TRUNCATED   = 4'd8;
   localparam logic [3:0] ERR_EXCESS      = 4'd9;
   localparam logic [3:0] ERR_FORMAT      = 4'd10;
+  localparam logic [3:0] ERR_RATIO       = 4'd11;
 
 endpackage
--- a/rtl/lane/dse_lane.sv
+++ b/rtl/lane/dse_lane.sv
@@ -53,6 +53,7 @@
   logic [31:0] out_bytes;
   logic        block_seen;
   logic        header_busy;
+  logic [3:0]  ratio_limit;
 
   dse_lane_front u_front (
     .clk        (clk),
@@ -77,7 +78,8 @@
     .in_bytes   (in_bytes),
     .out_bytes  (out_bytes),
     .block_seen (block_seen),
-    .header_busy(header_busy)
+    .header_busy(header_busy),
+    .ratio_limit(ratio_limit)
   );
 
   // OUTPUT HALF
@@ -111,7 +113,8 @@
     .cfg_wdata  (cfg_wdata),
     .sts_ack    (sts_ack),
     .sts_err    (sts_err),
-    .sts_rdata  (sts_rdata)
+    .sts_rdata  (sts_rdata),
+    .ratio_limit(ratio_limit)
   );
 
   // Chains are stitched by the flow.
--- a/rtl/lane/dse_lane_back.sv
+++ b/rtl/lane/dse_lane_back.sv
@@ -31,7 +31,8 @@
   input  logic [31:0] cfg_wdata,
   output logic        sts_ack,
   output logic        sts_err,
-  output logic [31:0] sts_rdata
+  output logic [31:0] sts_rdata,
+  output logic [3:0]  ratio_limit
 );
 
   localparam int SLOT_BITS = $clog2(ROB_DEPTH);
@@ -248,7 +249,8 @@
     .header_busy(header_busy),
     .credit_wait(credit_wait),
     .in_bytes   (in_bytes),
-    .out_bytes  (out_bytes)
+    .out_bytes  (out_bytes),
+    .ratio_limit(ratio_limit)
   );
 
 endmodule
--- a/rtl/lane/dse_lane_front.sv
+++ b/rtl/lane/dse_lane_front.sv
@@ -27,7 +27,8 @@
   output logic [31:0] in_bytes,
   output logic [31:0] out_bytes,
   output logic        block_seen,
-  output logic        header_busy
+  output logic        header_busy,
+  input  logic [3:0]  ratio_limit
 );
 
   // INPUT FIFO
@@ -135,7 +136,8 @@
     .tok_dist      (tok_dist),
     .tok_ready     (tok_ready),
     .in_bytes      (in_bytes),
-    .out_bytes     (out_bytes)
+    .out_bytes     (out_bytes),
+    .ratio_limit   (ratio_limit)
   );
 
   // BODY CONTROL
--- a/rtl/lane/dse_lane_regs.sv
+++ b/rtl/lane/dse_lane_regs.sv
@@ -1,4 +1,4 @@
-// Lane register window: identification, status and the lane's event counters.
+// Lane register window: identification, status, expansion limit and the lane's event counters.
 module dse_lane_regs
   import dse_pkg::*;
 (
@@ -19,7 +19,8 @@
   input  logic        header_busy,
   input  logic        credit_wait,
   input  logic [31:0] in_bytes,
-  input  logic [31:0] out_bytes
+  input  logic [31:0] out_bytes,
+  output logic [3:0]  ratio_limit
 );
 
   localparam logic [5:0] LANE_INFO = 6'h00;
@@ -32,12 +33,14 @@
   localparam logic [5:0] BLOCK_COUNT = 6'h07;
   localparam logic [5:0] HEADER_CYCLES = 6'h08;
   localparam logic [5:0] CREDIT_WAIT = 6'h09;
+  localparam logic [5:0] RATIO_LIMIT = 6'h0A;
 
   // EDGE REGISTERS
   logic        request;
   logic        write;
   logic [5:0]  address;
   logic        clear_bit;
+  logic [3:1]  limit_bits;   // the rest of a RATIO_LIMIT write, after clear_bit
   logic        open_pulse;
   logic        block_pulse;
   logic        header_pulse;
@@ -65,6 +68,10 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    limit_bits <= cfg_wdata[3:1];
+  end
+
   // COUNTERS
   logic        clear;
   logic [4:0]  open_bodies;
@@ -108,13 +115,22 @@
     end
   end
 
+  // EXPANSION LIMIT
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ratio_limit <= '0;
+    end else if (request && write && address == RATIO_LIMIT) begin
+      ratio_limit <= {limit_bits, clear_bit};
+    end
+  end
+
   // ANSWER
   logic [31:0] read_value;
   logic        refused;
 
   always_comb begin
     case (address)
-      LANE_INFO:     read_value = {16'h0001, 8'(LANE_CREDITS), 8'(ROB_DEPTH)};
+      LANE_INFO:     read_value = {16'h0002, 8'(LANE_CREDITS), 8'(ROB_DEPTH)};
       LANE_STATUS:   read_value = {16'd0, last_tag, last_code, 3'd0, open_bodies != 5'd0};
       BODY_COUNT:    read_value = body_count;
       ERROR_COUNT:   read_value = error_count;
@@ -123,11 +139,12 @@
       BLOCK_COUNT:   read_value = block_count;
       HEADER_CYCLES: read_value = header_cycles;
       CREDIT_WAIT:   read_value = credit_wait_count;
+      RATIO_LIMIT:   read_value = {28'd0, ratio_limit};
       default:       read_value = '0;
     endcase
   end
 
-  assign refused = (address > CREDIT_WAIT) || (write && address != LANE_CTRL);
+  assign refused = (address > RATIO_LIMIT) || (write && address != LANE_CTRL && address != RATIO_LIMIT);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/lane/dse_token_stage.sv
+++ b/rtl/lane/dse_token_stage.sv
@@ -34,7 +34,8 @@
   input  logic        tok_ready,
 
   output logic [31:0] in_bytes,
-  output logic [31:0] out_bytes
+  output logic [31:0] out_bytes,
+  input  logic [3:0]  ratio_limit       // at most 2^ratio_limit output bytes per input byte, 0 for no limit
 );
 
   assign stall = tok_valid && !tok_ready;
@@ -157,6 +158,7 @@
   logic [3:0]  pending_in;     // input bytes of a step that is not complete yet
   logic        count_stop;
   logic        drop;
+  logic        guard_trip;     // the last step took OUT_BYTES past the limit
   logic        too_far;
   logic [16:0] produced_sum;
   logic [15:0] produced_next;
@@ -179,7 +181,7 @@
     if (!rst_n) begin
       kill <= 1'b0;
     end else begin
-      kill <= !stall && second_valid && !drop && second_kind == STEP_DIST && too_far;
+      kill <= !stall && !drop && ((second_valid && second_kind == STEP_DIST && too_far) || guard_trip);
     end
   end
 
@@ -197,7 +199,7 @@
   logic [8:0]  out_step;
 
   assign count_fail  = second_fail || (second_valid && second_kind == STEP_DIST && too_far);
-  assign count_take  = !drop && !count_stop && !count_fail && (second_valid || second_in != 4'd0)
+  assign count_take  = !drop && !count_stop && !guard_trip && !count_fail && (second_valid || second_in != 4'd0)
                        && !(second_valid && second_kind == STEP_BEGIN);
   assign count_defer = second_defer;
   assign in_step     = {1'b0, second_in} + {1'b0, pending_in};
@@ -235,6 +237,40 @@
     end
   end
 
+  // EXPANSION GUARD
+  // The allowance is 2^limit times IN_BYTES less OUT_BYTES and moves with the counts. A step that
+  // takes OUT_BYTES past the limit turns it negative and sets guard_trip for the next cycle, before a
+  // later step can count. That cycle sends ERROR in place of a token, and kill stops the units as
+  // after a distance error. An allowance of 2^32 or more cannot run out while OUT_BYTES stays below
+  // 2^32, so the guard then stands down for the rest of the body.
+  logic [3:0]  body_limit;     // the limit when the body began, 0 once the guard stands down
+  logic [31:0] allowance;
+  logic [19:0] allowance_step;
+  logic [33:0] allowance_sum;
+
+  assign allowance_step = {15'd0, in_step} << body_limit;
+  assign allowance_sum  = {2'd0, allowance} + {14'd0, allowance_step} - {25'd0, out_step};
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      body_limit <= '0;
+      allowance  <= '0;
+      guard_trip <= 1'b0;
+    end else if (!stall) begin
+      if (second_valid && second_kind == STEP_BEGIN) begin
+        body_limit <= ratio_limit;
+        allowance  <= '0;
+        guard_trip <= 1'b0;
+      end else if (count_take && !count_defer) begin
+        allowance  <= allowance_sum[31:0];
+        guard_trip <= body_limit != 4'd0 && allowance_sum[33];
+        if (allowance_sum[33:32] == 2'b01) begin
+          body_limit <= '0;
+        end
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       tok_valid      <= 1'b0;
@@ -261,6 +297,11 @@
         tok_data  <= {22'd0, second_data[9:0]};
         produced  <= '0;
         drop      <= 1'b0;
+      end else if (guard_trip && !drop) begin
+        tok_valid <= 1'b1;
+        tok_kind  <= TOK_ERROR;
+        tok_data  <= {28'd0, ERR_RATIO};
+        drop      <= 1'b1;
       end else if (second_valid && !drop) begin
         case (second_kind)
           STEP_LIT: begin
