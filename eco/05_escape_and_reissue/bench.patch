diff --git a/tb/durian_ssc_tb.sv b/tb/durian_ssc_tb.sv
index 28b6971..c12eb87 100644
--- a/tb/durian_ssc_tb.sv
+++ b/tb/durian_ssc_tb.sv
@@ -17,10 +17,11 @@ module durian_ssc_tb;
   localparam int TOL_VELOCITY  = 32;
 
   // Taps read back at a disable in traffic. After each such disable the loop comes back at a phase that the
-  // model does not know and adapts while it settles again, so the design's taps of reader 0 stay within 761
-  // of the model's over seeds 1 to 24. The model's taps at the last disable lie 989 from the written start
-  // set, so a channel that stops adapting leaves the tolerance.
-  localparam int TOL_TAP       = 800;
+  // model does not know, and may hold its taps for an interval half a grid sample off its point. The model's
+  // own taps, with every disable and enable of adapt_disable moved by up to 16 ADC cycles, stay within 245 of
+  // its nominal run, and the design's within 214 over seeds 1 to 24. The outer taps move by about 1,100 from
+  // the written start set, so a channel that stops adapting leaves the tolerance.
+  localparam int TOL_TAP       = 320;
 
   // A valid frame record against the pattern's true values. One grid sample of phase correction between
   // bursts A and B moves the position by about 68 (twice the 34 that the spec gives for half a sample),
@@ -454,6 +455,7 @@ module durian_ssc_tb;
   // ACQUISITION
   localparam int ACQUIRE_RUN = 5;             // valid frame records in a row that show a reader acquired
   int          acquire_within = 0;            // frame records allowed for it, 0 for no check
+  bit          keep_valid = 0;                // every frame record after that run must be valid
   int          frame_records     [2] = '{0, 0};
   int          valid_run         [2] = '{0, 0};
   int          acquired_at       [2] = '{0, 0};
@@ -531,6 +533,12 @@ module durian_ssc_tb;
 
   // The first acquire_within frame records of a reader are kept as V (valid) and I (invalid) for the message.
   function automatic void note_acquisition(int ch, bit valid);
+    if (acquire_within > 0 && acquired_at[ch] > 0 && keep_valid) begin
+      frame_records[ch]++;
+      if (!valid) fail($sformatf("reader %0d: frame record %0d invalid, after %0d valid frame records in a row by frame record %0d",
+                                 ch, frame_records[ch], ACQUIRE_RUN, acquired_at[ch]));
+      return;
+    end
     if (acquire_within == 0 || acquired_at[ch] > 0 || frame_records[ch] >= acquire_within) return;
     frame_records[ch]++;
     acquire_seen[ch] = {acquire_seen[ch], valid ? "V" : "I"};
@@ -1781,6 +1789,7 @@ module durian_ssc_tb;
     verbose = $test$plusargs("verbose");
     if ($value$plusargs("period_ns=%f", core_period)) ;
     if ($value$plusargs("acquire_within=%d", acquire_within)) ;
+    keep_valid = $test$plusargs("keep_valid");
     rng_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
     if (rng_state == 0) rng_state = 1;
 
