--- a/tests/xprop/dse_xprop_tb.sv
+++ b/tests/xprop/dse_xprop_tb.sv
@@ -412,7 +412,7 @@
     ahb_check(0, 12'h814, '0, 32'h0);
     fork
       send_bodies();
-      ahb_check(0, 12'h400, '0, {16'h0001, 8'(dse_pkg::LANE_CREDITS), 8'(dse_pkg::ROB_DEPTH)});
+      ahb_check(0, 12'h400, '0, {16'h0002, 8'(dse_pkg::LANE_CREDITS), 8'(dse_pkg::ROB_DEPTH)});
     join
     while (terminals < BODIES && cycle < LAST_CYCLE) @(posedge clk);
     if (terminals < BODIES) begin
@@ -420,6 +420,7 @@
     end
     ahb_check(0, 12'h104, '0, 32'h0);
     ahb_check(0, 12'h40C, '0, 32'h0000_0001);
+    ahb_check(0, 12'h428, '0, 32'h0);
     repeat (20) @(posedge clk);
 
     $display("XPROP %0d cycles, %0d bytes on channels 0 to 3: %0d %0d %0d %0d", cycle,
