diff --git a/design.json b/design.json
index e3ca2a7..38aa848 100644
--- a/design.json
+++ b/design.json
@@ -46,8 +46,7 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=link_toggle",
-      "+test=link_random",
+      "+test=link",
       "+test=disable",
       "+test=core_reset",
       "+test=adc_reset",
@@ -55,6 +54,7 @@
       "+test=reg_reset",
       "+test=freeze",
       "+test=lpos",
+      "+test=short_frames",
       "+test=regmap +case=speed_change",
       "+test=stress"
     ]
diff --git a/tb/durian_ssc_tb.sv b/tb/durian_ssc_tb.sv
index 99eb478..0bc95bd 100644
--- a/tb/durian_ssc_tb.sv
+++ b/tb/durian_ssc_tb.sv
@@ -413,6 +413,7 @@ module durian_ssc_tb;
   int ready_mode = READY_HELD;
   int stall_from [4], stall_to [4];
   int stall_count = 0;
+  int random_from = 0;                        // ADC cycle from which the link test draws ready at random
 
   always @(negedge clk_core) begin
     bit stall;
@@ -1089,6 +1090,26 @@ module durian_ssc_tb;
     if (lowest < 499.0) fail($sformatf("%0.2f samples per 1000 core cycles, below 499", lowest));
   endtask
 
+  // The short stalls must pass without a drop, so the records are compared exactly until the long stall
+  // begins. From there a record may be missing, and the one after it must carry the overflow flag.
+  task automatic test_link();
+    if (adc_cycles <= stall_to[stall_count - 1]) begin
+      fail($sformatf("case %s ends at adc cycle %0d, before the long stall ends", case_dir, adc_cycles));
+      return;
+    end
+    wait_adc(random_from);
+    port_get();
+    for (int ch = 0; ch < 2; ch++) expect_reg(A_LINK_DROP0 + 12'(ch), 0, "LINK_DROP after the toggled stalls");
+    port_put();
+    ready_mode = READY_RANDOM;
+
+    wait_adc(stall_from[stall_count - 1]);
+    port_get();
+    for (int ch = 0; ch < 2; ch++) expect_reg(A_LINK_DROP0 + 12'(ch), 0, "LINK_DROP before the long stall");
+    port_put();
+    drop_mode = 1;
+  endtask
+
   task automatic after_link();
     if (drop_mode) begin
       port_get();
@@ -1430,6 +1451,39 @@ module durian_ssc_tb;
     if (short_frames == 0) fail($sformatf("reader %0d: the case holds no frame shorter than 200 grid samples", ch));
   endfunction
 
+  // A frame closed by a replayed D burst can end while the record job of the frame before it is still
+  // running. That earlier frame is judged by the spacing from its own first stripe to the first replayed
+  // stripe, so its record is invalid too, and each short frame of a run gets its own invalid record.
+  // Only runs of exactly count short frames are taken, so that a pair does not stand in for a single one.
+  function automatic void check_short_run(int ch, int count);
+    int run = 0;
+    int found = 0;
+    for (int i = 0; i < frame_count[ch]; i++) begin
+      logic [47:0] entry = frame_entry(ch, i);
+      logic [47:0] earlier;
+      bit complete = 1;
+      run = int'(entry[15:0]) < 200 ? run + 1 : 0;
+      if (i + 1 < frame_count[ch] && int'(frame_entry(ch, i + 1)[15:0]) < 200) continue;
+      if (run != count || i < count) continue;
+      for (int k = i - count + 1; k <= i; k++) begin
+        logic [47:0] short_entry = frame_entry(ch, k);
+        if (!frame_record_made(ch, int'(short_entry[43:32]), 0)) begin
+          fail($sformatf("reader %0d: no invalid record of short frame %0d", ch, int'(short_entry[43:32])));
+          complete = 0;
+        end
+      end
+      earlier = frame_entry(ch, i - count);
+      if (!frame_record_made(ch, int'(earlier[43:32]), 0)) begin
+        fail($sformatf("reader %0d: no invalid record of frame %0d, which a short frame follows", ch, int'(earlier[43:32])));
+        complete = 0;
+      end
+      if (complete) found++;
+    end
+    if (found == 0)
+      fail($sformatf("reader %0d: the case holds no %s shorter than 200 grid samples with the invalid records above", ch,
+                     count == 1 ? "single frame" : $sformatf("run of %0d frames", count)));
+  endfunction
+
   // A late D burst puts the frame start right after a stripe, where the loop corrects its phase, so the
   // period of such a frame depends on taking the time stamps of the frame-start samples themselves.
   function automatic void check_starts_after_stripes(int ch);
@@ -1451,7 +1505,7 @@ module durian_ssc_tb;
   // checks of the scenario itself, so that a run cannot pass without showing its point
   task automatic after_checks();
     case (test_name)
-      "link_random", "link_toggle": after_link();
+      "link": after_link();
       "disable":
         if (valid_after_mark[1] == 0) fail("no valid frame record of reader 1 after the re-enable");
       "core_reset", "adc_reset", "adc_boundary":
@@ -1470,6 +1524,11 @@ module durian_ssc_tb;
           check_starts_after_stripes(ch);
         end
       end
+      "short_frames":
+        for (int ch = 0; ch < 2; ch++) begin
+          check_short_run(ch, 1);
+          check_short_run(ch, 2);
+        end
       "workload":
         for (int ch = 0; ch < 2; ch++)
           if (valid_frames[ch] == 0 || refined_frames[ch] == 0) fail($sformatf("no valid refined frame record of reader %0d", ch));
@@ -1668,6 +1727,7 @@ module durian_ssc_tb;
       "core_reset": test_core_reset();
       "adc_reset", "adc_boundary": test_adc_reset();
       "freeze":     test_freeze();
+      "link":       test_link();
       "stress":     poll_history(adc_cycles - 100);
       default: ;
     endcase
@@ -1698,8 +1758,7 @@ module durian_ssc_tb;
 
     case (test_name)
       "workload":    case_dir = "tests/cases/workload";
-      "link_toggle": case_dir = "tests/cases/link";
-      "link_random": case_dir = "tests/cases/link";
+      "link":        case_dir = "tests/cases/link";
       "disable":     case_dir = "tests/cases/disable";
       "core_reset":  case_dir = "tests/cases/core_reset";
       "adc_reset":   case_dir = "tests/cases/adc_reset";
@@ -1712,6 +1771,8 @@ module durian_ssc_tb;
       "adc_boundary": case_dir = "tests/cases/adc_boundary";
       "adapt_disable": case_dir = "tests/cases/adapt_disable";
       "speed_slip":  case_dir = "tests/cases/speed_slip";
+      "short_frames": case_dir = "tests/cases/short_frames";
+      "spacing_wait": case_dir = "tests/cases/spacing_wait";
       default: begin
         $display("BENCH FAIL: unknown test %s", test_name);
         $finish;
@@ -1720,20 +1781,20 @@ module durian_ssc_tb;
 
     // a run may take another case than its test's own
     if ($value$plusargs("case=%s", text)) case_dir = {"tests/cases/", text};
+
+    // an engineering change's copy of the sources keeps its own cases
+    if ($value$plusargs("cases=%s", text)) case_dir = {text, case_dir.substr(11, case_dir.len() - 1)};
     load_case();
 
-    // link patterns: short stalls fill the queues without overflow, the long one overflows them
-    if (test_name == "link_toggle") begin
+    // link: ready toggled with two short stalls, then random with a short stall and the long one that
+    // overflows the queues
+    if (test_name == "link") begin
       ready_mode = READY_TOGGLE;
-      stall_from = '{3000, 11000, 0, 0};
-      stall_to   = '{5600, 13600, 0, 0};
-      stall_count = 2;
-    end else if (test_name == "link_random") begin
-      ready_mode = READY_RANDOM;
-      drop_mode = 1;
-      stall_from = '{3000, 8000, 0, 0};
-      stall_to   = '{5600, 16000, 0, 0};
-      stall_count = 2;
+      random_from = 16000;
+      stall_from = '{3000, 11000, 19000, 24000};
+      stall_to   = '{5600, 13600, 21600, 32000};
+      stall_count = 4;
+      history_depth = 128;
     end
     if (test_name == "workload") history_depth = 128;
     if (test_name == "adapt_disable") interval_checks = 1;
