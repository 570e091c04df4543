--- a/rtl/out_fmt.sv
+++ b/rtl/out_fmt.sv
@@ -152,7 +152,7 @@
 
     // Alarm stretch
     logic        thin_seen;
-    logic [3:0]  stretch;
+    logic [4:0]  stretch;
 
     // Classify the input beat
     assign pair_in     = in_valid && !in_cfg;
@@ -637,16 +637,16 @@
         end
     end
 
-    // Stretch the alarm over eight cycles after the last thin window
+    // Stretch the alarm over sixteen cycles after the last thin window
     assign thin_seen = pair_in && (in_thin != 2'd0);
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             stretch <= '0;
         end else if (thin_seen) begin
-            stretch <= 4'd8;
-        end else if (stretch != 4'd0) begin
-            stretch <= stretch - 4'd1;
+            stretch <= 5'd16;
+        end else if (stretch != 5'd0) begin
+            stretch <= stretch - 5'd1;
         end
     end
 
@@ -654,7 +654,7 @@
         if (!rst_n) begin
             alarm <= 1'b0;
         end else begin
-            alarm <= (stretch != 4'd0);
+            alarm <= (stretch != 5'd0);
         end
     end
 
@@ -671,6 +671,6 @@
                || (queue_count != 4'd0)
                || (send_state != SEND_IDLE)
                || (zone_state != ZONE_IDLE)
-               || (stretch != 4'd0);
+               || (stretch != 5'd0);
 
 endmodule
