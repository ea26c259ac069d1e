--- a/rtl/lane_egress.sv
+++ b/rtl/lane_egress.sv
@@ -39,8 +39,12 @@
     end
   end
 
+  // A pixel whose flag is clear reports magnitude 0
   always_ff @(posedge clk) begin
-    out_dm_data <= defect_data;
+    for (int pixel = 0; pixel < 2; pixel++) begin
+      out_dm_data[8*pixel + 7]  <= defect_data[8*pixel + 7];
+      out_dm_data[8*pixel +: 7] <= defect_data[8*pixel +: 7] & {7{defect_data[8*pixel + 7]}};
+    end
   end
 
   // ---------------------------------------------------------------------------
