--- a/tb/hussar_mgm_tb.sv
+++ b/tb/hussar_mgm_tb.sv
@@ -84,7 +84,7 @@ module hussar_mgm_tb;
   // store the case
   logic [63:0] stimulus [MAX_EVENTS];
   logic [63:0] expected [MAX_RESULTS];
-  logic [63:0] outside_plan [1];
+  logic [63:0] outside_plan [2];
   int unsigned accept_cycle [MAX_EVENTS];
   int event_count = 0;
   int result_count = 0;
@@ -131,6 +131,12 @@ module hussar_mgm_tb;
   string reset_seen = "initial";
   int first_results = 0;
 
+  // count the results that release 1.3's threshold rule sends as code 63
+  int threshold_changed = 0;
+  int threshold_dropped = 0;
+  int frame_threshold = 0;
+  int first_at_threshold = 0;
+
   // follow the column of each result
   int out_column = 0;
   logic row_ended = 1'b1;
@@ -156,9 +162,11 @@ module hussar_mgm_tb;
   task automatic report_frame();
     if (frame_results == 0)
       return;
-    $display("%s: frame %0d, %0d results, the outside rule changed %0d, both rules held on %0d, %0d at d = x",
-             test_name, frame_number, frame_results, frame_changed, frame_both, frame_limit);
+    $display("%s: frame %0d, %0d results, the outside rule changed %0d, both rules held on %0d, %0d at d = x, the threshold rule changed %0d",
+             test_name, frame_number, frame_results, frame_changed, frame_both, frame_limit,
+             frame_threshold);
     frame_results = 0;
+    frame_threshold = 0;
     frame_changed = 0;
     frame_both = 0;
     frame_limit = 0;
@@ -191,6 +199,31 @@ module hussar_mgm_tb;
     end
   endtask
 
+  // The plan's second word holds the threshold rule's count. A plan without
+  // it keeps the fill value, so a stale case file fails here.
+  task automatic check_threshold();
+    int planned;
+
+    planned = int'(outside_plan[1][23:0]);
+    $display("%s: threshold rule changed %0d results (%0d more dropped by core resets, %0d planned), %0d first results after resets at the threshold",
+             test_name, threshold_changed, threshold_dropped, planned, first_at_threshold);
+    $display("FIGURE threshold_changed %0d", threshold_changed);
+    if (outside_plan[1][63:24] !== '0) begin
+      error_count++;
+      $display("ERROR %s: the case's plan has no threshold word", test_name);
+      return;
+    end
+    if (threshold_changed + threshold_dropped != planned) begin
+      error_count++;
+      $display("ERROR %s: the threshold rule counts differ from the case's plan", test_name);
+    end
+    if (planned > 0 && threshold_changed == 0) begin
+      error_count++;
+      $display("ERROR %s: the case plans %0d results changed by the threshold rule, and none was changed",
+               test_name, planned);
+    end
+  endtask
+
   task automatic finish_run();
     if (finished)
       return;
@@ -199,6 +232,7 @@ module hussar_mgm_tb;
              test_name, next_result - dropped_count, dropped_count, beat_count, cycle);
     $display("%s: %0d first in_tready rises timed after core resets", test_name, ready_timed);
     check_outside();
+    check_threshold();
     print_figures();
     if (error_count == 0) begin
       $display("BENCH PASS");
@@ -236,6 +270,7 @@ module hussar_mgm_tb;
     foreach (expected[index])
       expected[index] = '1;
     outside_plan[0] = '0;
+    outside_plan[1] = '1;
 
     // check the files first to fail with a plain message
     file = $fopen(stimulus_path, "r");
@@ -307,6 +342,9 @@ module hussar_mgm_tb;
     if (outside_plan[0][63])
       $display("%s: built to fire the outside rule on %0d results", test_name,
                int'(outside_plan[0][23:0]));
+    if (outside_plan[1][63:24] === '0 && outside_plan[1][23:0] != 0)
+      $display("%s: the threshold rule is planned to change %0d results", test_name,
+               int'(outside_plan[1][23:0]));
   endtask
 
   // generate the clocks
@@ -353,6 +391,7 @@ module hussar_mgm_tb;
     int reference;
     int offset;
     int latency;
+    string note;
 
     phase_seen = in_phase;
     transfer_seen = (in_tvalid === 1'b1) && (in_tready === 1'b1);
@@ -444,19 +483,28 @@ module hussar_mgm_tb;
           outside_both++;
           frame_both++;
         end
+        if (word[55] && out_tdata[5:0] === 6'd63) begin
+          threshold_changed++;
+          frame_threshold++;
+        end
 
         // Pixel (0, 0) has only outside predecessors, so no rule but the
         // threshold can reject its match.
         if (out_tuser === 1'b1 && reset_seen != "") begin
           first_results++;
-          $display("%s: cycle %0d first result after the %s reset, pixel (0, 0) %s", test_name,
-                   cycle, reset_seen, describe(out_tdata, out_tuser, out_tlast));
+          note = "";
+          if (word[55]) begin
+            first_at_threshold++;
+            note = ", minimum at the threshold";
+          end
+          $display("%s: cycle %0d first result after the %s reset, pixel (0, 0) %s%s", test_name,
+                   cycle, reset_seen, describe(out_tdata, out_tuser, out_tlast), note);
           if (word[19:18] != 2'b00)
             fail($sformatf("result %0d: the case expects the outside rule at pixel (0, 0)",
                            next_result));
           reset_seen = "";
         end
-        reference = int'(word[55:36]);
+        reference = int'(word[54:36]);
         offset = int'(word[35:20]);
         if (offset != 0) begin
           if (reference >= beat_count) begin
@@ -569,6 +617,7 @@ module hussar_mgm_tb;
     while (next_result < result_count && int'(expected[next_result][63:56]) < segment) begin
       outside_dropped += int'(expected[next_result][18]);
       both_dropped += int'(expected[next_result][19]);
+      threshold_dropped += int'(expected[next_result][55]);
       next_result++;
       dropped_count++;
     end
