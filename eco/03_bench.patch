--- a/tb/hussar_mgm_tb.sv
+++ b/tb/hussar_mgm_tb.sv
@@ -75,6 +75,7 @@
 
   // keep the run settings
   string test_name = "";
+  string cases_dir = "tests/cases";
   real period_ns = 9.8;
   real hold_ns = 0.49;
   int unsigned cycle_limit = CYCLE_CAP;
@@ -83,6 +84,7 @@
   // store the case
   logic [63:0] stimulus [MAX_EVENTS];
   logic [63:0] expected [MAX_RESULTS];
+  logic [63:0] outside_plan [1];
   int unsigned accept_cycle [MAX_EVENTS];
   int event_count = 0;
   int result_count = 0;
@@ -115,6 +117,24 @@
   int latency_min = 0;
   bit finished = 1'b0;
 
+  // count the results that the outside rule sends as code 63
+  int outside_changed = 0;
+  int outside_both = 0;
+  int outside_limit = 0;
+  int outside_dropped = 0;
+  int both_dropped = 0;
+  int frame_number = 0;
+  int frame_results = 0;
+  int frame_changed = 0;
+  int frame_both = 0;
+  int frame_limit = 0;
+  string reset_seen = "initial";
+  int first_results = 0;
+
+  // follow the column of each result
+  int out_column = 0;
+  logic row_ended = 1'b1;
+
   function automatic string describe(input logic [15:0] data, input logic user, input logic last);
     return $sformatf("tdata %04h (disparity %0d, cost %0d) tuser %b tlast %b",
                      data, data[5:0], data[15:8], user, last);
@@ -133,6 +153,44 @@
     $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
   endtask
 
+  task automatic report_frame();
+    if (frame_results == 0)
+      return;
+    $display("%s: frame %0d, %0d results, the outside rule changed %0d, both rules held on %0d, %0d at d = x",
+             test_name, frame_number, frame_results, frame_changed, frame_both, frame_limit);
+    frame_results = 0;
+    frame_changed = 0;
+    frame_both = 0;
+    frame_limit = 0;
+  endtask
+
+  // Compare the rule's counts with the case's plan. Results that a core reset
+  // drops are counted from their expected words, so the totals match exactly.
+  task automatic check_outside();
+    int planned_changed;
+    int planned_both;
+
+    planned_changed = int'(outside_plan[0][23:0]);
+    planned_both = int'(outside_plan[0][47:24]);
+    report_frame();
+    $display("%s: outside rule changed %0d results (%0d more dropped by core resets, %0d planned), both rules held on %0d (%0d dropped, %0d planned), %0d first results after resets unchanged",
+             test_name, outside_changed, outside_dropped, planned_changed, outside_both,
+             both_dropped, planned_both, first_results);
+    $display("FIGURE outside_changed %0d", outside_changed);
+    $display("FIGURE outside_both %0d", outside_both);
+    $display("FIGURE outside_limit %0d", outside_limit);
+    if (outside_changed + outside_dropped != planned_changed
+        || outside_both + both_dropped != planned_both) begin
+      error_count++;
+      $display("ERROR %s: the outside rule counts differ from the case's plan", test_name);
+    end
+    if (outside_plan[0][63] && outside_changed == 0) begin
+      error_count++;
+      $display("ERROR %s: the case is built to fire the outside rule, and no result was changed",
+               test_name);
+    end
+  endtask
+
   task automatic finish_run();
     if (finished)
       return;
@@ -140,6 +198,7 @@
     $display("%s: %0d results checked, %0d dropped by core resets, %0d beats accepted, %0d cycles",
              test_name, next_result - dropped_count, dropped_count, beat_count, cycle);
     $display("%s: %0d first in_tready rises timed after core resets", test_name, ready_timed);
+    check_outside();
     print_figures();
     if (error_count == 0) begin
       $display("BENCH PASS");
@@ -161,6 +220,7 @@
   task automatic load_case();
     string stimulus_path;
     string expected_path;
+    string plan_path;
     int file;
     longint estimate;
     logic [63:0] word;
@@ -168,14 +228,16 @@
     int pixels;
     int line_idle;
 
-    stimulus_path = {"tests/cases/", test_name, "/stim.hex"};
-    expected_path = {"tests/cases/", test_name, "/expect.hex"};
+    stimulus_path = {cases_dir, "/", test_name, "/stim.hex"};
+    expected_path = {cases_dir, "/", test_name, "/expect.hex"};
+    plan_path = {cases_dir, "/", test_name, "/outside.hex"};
     foreach (stimulus[index])
       stimulus[index] = {OP_END, 60'h0};
     foreach (expected[index])
       expected[index] = '1;
+    outside_plan[0] = '0;
 
-    // check both files first to fail with a plain message
+    // check the files first to fail with a plain message
     file = $fopen(stimulus_path, "r");
     if (file == 0) begin
       fail({"cannot open ", stimulus_path});
@@ -188,9 +250,16 @@
       finish_run();
     end
     $fclose(file);
+    file = $fopen(plan_path, "r");
+    if (file == 0) begin
+      fail({"cannot open ", plan_path});
+      finish_run();
+    end
+    $fclose(file);
 
     $readmemh(stimulus_path, stimulus);
     $readmemh(expected_path, expected);
+    $readmemh(plan_path, outside_plan);
 
     // count events up to END and results up to the fill value
     while (event_count < MAX_EVENTS && stimulus[event_count][63:60] !== OP_END)
@@ -233,8 +302,11 @@
     end
     estimate = 2 * (estimate + quiet_limit);
     cycle_limit = (estimate > CYCLE_CAP) ? CYCLE_CAP : int'(estimate);
-    $display("%s: %0d events, %0d expected results, watchdog at %0d cycles",
-             test_name, event_count, result_count, cycle_limit);
+    $display("%s: %0d events, %0d expected results, watchdog at %0d cycles, cases from %s",
+             test_name, event_count, result_count, cycle_limit, cases_dir);
+    if (outside_plan[0][63])
+      $display("%s: built to fire the outside rule on %0d results", test_name,
+               int'(outside_plan[0][23:0]));
   endtask
 
   // generate the clocks
@@ -342,6 +414,48 @@
           fail($sformatf("result %0d: got %s, expected %s", next_result,
                          describe(out_tdata, out_tuser, out_tlast),
                          describe(word[15:0], word[17], word[16])));
+
+        // Follow the column from the stream itself, so that the rule is
+        // checked without the model: a match may not lie outside the right image.
+        if (out_tuser === 1'b1 || row_ended)
+          out_column = 0;
+        else
+          out_column++;
+        row_ended = out_tlast;
+        if (out_tdata[5:0] !== 6'd63 && int'(out_tdata[5:0]) > out_column)
+          fail($sformatf("result %0d: disparity %0d in column %0d is outside the right image",
+                         next_result, out_tdata[5:0], out_column));
+
+        // count the rule per frame
+        if (out_tuser === 1'b1) begin
+          report_frame();
+          frame_number++;
+        end
+        frame_results++;
+        if (out_column > 0 && out_tdata[5:0] !== 6'd63 && int'(out_tdata[5:0]) == out_column) begin
+          outside_limit++;
+          frame_limit++;
+        end
+        if (word[18] && out_tdata[5:0] === 6'd63) begin
+          outside_changed++;
+          frame_changed++;
+        end
+        if (word[19] && out_tdata[5:0] === 6'd63) begin
+          outside_both++;
+          frame_both++;
+        end
+
+        // Pixel (0, 0) has only outside predecessors, so no rule but the
+        // threshold can reject its match.
+        if (out_tuser === 1'b1 && reset_seen != "") begin
+          first_results++;
+          $display("%s: cycle %0d first result after the %s reset, pixel (0, 0) %s", test_name,
+                   cycle, reset_seen, describe(out_tdata, out_tuser, out_tlast));
+          if (word[19:18] != 2'b00)
+            fail($sformatf("result %0d: the case expects the outside rule at pixel (0, 0)",
+                           next_result));
+          reset_seen = "";
+        end
         reference = int'(word[55:36]);
         offset = int'(word[35:20]);
         if (offset != 0) begin
@@ -453,9 +567,12 @@
     // drop what the reset loses
     segment++;
     while (next_result < result_count && int'(expected[next_result][63:56]) < segment) begin
+      outside_dropped += int'(expected[next_result][18]);
+      both_dropped += int'(expected[next_result][19]);
       next_result++;
       dropped_count++;
     end
+    reset_seen = "core";
 
     // In test mode the synchronizers pass rst_n straight through, so release
     // it before the next clock edge. No edge then samples the reset low, and
@@ -475,6 +592,7 @@
   task automatic reset_ring(input int cycles);
     $display("%s: cycle %0d ring reset for %0d ring cycles", test_name, cycle, cycles);
     ring_rst_n = 1'b0;
+    reset_seen = "ring";
     repeat (cycles) @(posedge ring_clk);
     @(negedge ring_clk);
     ring_rst_n = 1'b1;
@@ -531,6 +649,8 @@
     end
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 9.8;
+    if (!$value$plusargs("cases=%s", cases_dir))
+      cases_dir = "tests/cases";
     hold_ns = period_ns * 0.05;
     if ($value$plusargs("phase=%d", phase))
       phase_select = phase % 3;
--- a/design.json
+++ b/design.json
@@ -45,7 +45,8 @@
       "+test=framing",
       "+test=gaps",
       "+test=phase",
-      "+test=odd_gap"
+      "+test=odd_gap",
+      "+test=outside"
     ]
   },
   "spec": "doc/interface.rst",
