--- a/rtl/mgm_selector.sv
+++ b/rtl/mgm_selector.sv
@@ -192,7 +192,7 @@ module mgm_selector (
 
   // Apply the threshold and reject matches outside the right image
   assign outside = best_disparity > column;
-  assign disparity = (best_cost > g_hop[4].field[9:2] || outside) ? 6'd63 : best_disparity;
+  assign disparity = (best_cost >= g_hop[4].field[9:2] || outside) ? 6'd63 : best_disparity;
 
   // Hold the result until its output cycle
   // Two holding registers keep it for two cycles each, from s + 15 to the
