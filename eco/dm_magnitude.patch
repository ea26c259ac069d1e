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
--- a/model/twc_model.py
+++ b/model/twc_model.py
@@ -200,7 +200,7 @@
     distance = np.where(value > high, value - high, np.where(value < low, low - value, 0))
     limit = np.repeat(np.asarray(thresholds, dtype=np.int64), TAP_PIXELS)
     flag = distance > limit
-    magnitude = np.minimum(distance, 127)
+    magnitude = np.where(flag, np.minimum(distance, 127), 0)
     return (flag.astype(np.int64) * 128 + magnitude).astype(np.uint8)
 
 
--- a/model/test_twc_model.py
+++ b/model/test_twc_model.py
@@ -92,7 +92,24 @@
         captured[7] = 100 + 0x21
         captured[8] = 0
         result = compare(captured, rows, [0x20] * 4)
-        self.assertEqual([int(value) for value in result[5:9]], [0xFF, 0x20, 0xA1, 0xE4])
+        self.assertEqual([int(value) for value in result[5:9]], [0xFF, 0x00, 0xA1, 0xE4])
+
+    def test_clear_flag_gives_zero_magnitude(self):
+        rows = np.full((3, PIXELS), 100, dtype=np.uint8)
+        captured = rows[1].copy()
+        captured[10] = 101
+        captured[11] = 100 + 0x40
+        captured[12] = 100 - 0x40
+        captured[1034] = 255
+        captured[1035] = 100 - 0x41
+        result = compare(captured, rows, [0x40, 0xFF, 0x20, 0x20])
+        self.assertEqual([int(value) for value in result[10:13]], [0, 0, 0])
+        self.assertEqual([int(value) for value in result[1034:1036]], [0, 0])
+        self.assertEqual(int(np.count_nonzero(result)), 0)
+        captured[13] = 100 + 0x41
+        result = compare(captured, rows, [0x40, 0xFF, 0x20, 0x20])
+        self.assertEqual(int(result[13]), 0xC1)
+        self.assertEqual(int(np.count_nonzero(result)), 1)
 
     def test_summary_fields(self):
         lanes = [LaneResult(True, -4, 1023, 0), LaneResult(True, 3, 1, 0),
--- a/tb/twc_tb.sv
+++ b/tb/twc_tb.sv
@@ -393,7 +393,9 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
-    case_path = {"tests/cases/", test_name, ".hex"};
+    // Cases regenerated for the magnitude change, because tests/cases keeps
+    // the expected results of the unchanged design.
+    case_path = {"build/eco/cases/", test_name, ".hex"};
     $readmemh(case_path, words);
     load_case();
     $display("case %s (seed %0d): window %0d, %0d lines, %0d ring frames, %0d resets, %0d cycles",
