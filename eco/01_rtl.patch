--- a/rtl/mgm_selector.sv
+++ b/rtl/mgm_selector.sv
@@ -42,6 +42,9 @@
   logic [15:0] first_result;
   logic        second_clock;
   logic [15:0] second_result;
+  logic [5:0]  column;
+  logic [5:0]  next_column;
+  logic        outside;
 
   // Pick the lower of four costs, the first one on ties
   function automatic logic [9:0] minimum_of_four(
@@ -170,8 +173,26 @@
     end
   end
 
-  // Apply the threshold
-  assign disparity = (best_cost > g_hop[4].field[9:2]) ? 6'd63 : best_disparity;
+  // Count the results of the row
+  // The count stops at 63, because no disparity exceeds 47, and restarts on
+  // start of frame and after end of line.
+  assign column = g_hop[4].field[1] ? 6'd0 : next_column;
+
+  always_ff @(posedge first_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      next_column <= 6'd0;
+    end else if (g_hop[4].field[0]) begin
+      next_column <= 6'd0;
+    end else if (column != 6'd63) begin
+      next_column <= column + 6'd1;
+    end else begin
+      next_column <= column;
+    end
+  end
+
+  // Apply the threshold and reject matches outside the right image
+  assign outside = best_disparity > column;
+  assign disparity = (best_cost > g_hop[4].field[9:2] || outside) ? 6'd63 : best_disparity;
 
   // Hold the result until its output cycle
   // Two holding registers keep it for two cycles each, from s + 15 to the
