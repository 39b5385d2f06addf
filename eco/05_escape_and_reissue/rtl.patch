diff --git a/rtl/phase_detector.sv b/rtl/phase_detector.sv
index 138fba8..245e687 100644
--- a/rtl/phase_detector.sv
+++ b/rtl/phase_detector.sv
@@ -80,35 +80,68 @@ module phase_detector (
   assign mueller_error = current_term - previous_term;
 
   // HALF-SAMPLE ESCAPE
-  // Opposite decisions in a row of about equal size put a zero crossing near half a grid sample from
-  // both samples, a point where the Mueller-Mueller error is stable too. The error then moves the
-  // smaller sample onto the crossing, by that sample's size, so the loop leaves for its usual point.
+  // A stripe sampled half a grid sample off its usual point gives two samples on each side of its zero
+  // crossing, all about equal in size, where the Mueller-Mueller error is stable too. A half-sample
+  // crossing is such opposite decisions in a row within a quarter of each other in size, after a sample
+  // on the first one's side within a quarter of it. The lateral position can put the B and D stripes
+  // alone there, so only a crossing after nine others in a row moves the loop, since a burst holds at
+  // most five stripes. Its error moves the smaller sample onto the crossing, by that sample's size.
+  localparam logic [3:0] ESCAPE_AFTER = 4'd9;       // half-sample crossings in a row before one is taken
+
   logic [11:0]        current_magnitude;
   logic [11:0]        previous_magnitude;
+  logic [14:0]        current_quintuple;
+  logic [14:0]        previous_quintuple;
+  logic               before_positive;
+  logic               before_negative;
+  logic               previous_flat;                // sample before the previous one beside it, on its side
+  logic               close;
   logic               opposite;
+  logic               same_side;
+  logic               crossing;
   logic               balanced;
+  logic [3:0]         half_run;
+  logic               escape;
   logic signed [13:0] escape_error;
 
   assign current_magnitude = interpolated_sample[11] ? 12'(-interpolated_sample) : 12'(interpolated_sample);
   assign previous_magnitude = previous_sample[11] ? 12'(-previous_sample) : 12'(previous_sample);
+  assign current_quintuple = {1'b0, current_magnitude, 2'b00} + 15'(current_magnitude);
+  assign previous_quintuple = {1'b0, previous_magnitude, 2'b00} + 15'(previous_magnitude);
+  assign close = (current_quintuple >= {1'b0, previous_magnitude, 2'b00})
+                 && (previous_quintuple >= {1'b0, current_magnitude, 2'b00});
+
   assign opposite = (slice_positive && previous_negative) || (slice_negative && previous_positive);
-  assign balanced = ({current_magnitude, 1'b0} >= {1'b0, previous_magnitude})
-                    && ({previous_magnitude, 1'b0} >= {1'b0, current_magnitude});
+  assign same_side = (slice_positive && previous_positive) || (slice_negative && previous_negative);
+  assign crossing = opposite || (!previous_positive && !previous_negative
+                                 && ((slice_positive && before_negative) || (slice_negative && before_positive)));
+  assign balanced = opposite && close && previous_flat;
+  assign escape = balanced && (half_run == ESCAPE_AFTER);
   assign escape_error = (current_magnitude >= previous_magnitude) ? $signed({2'b00, previous_magnitude})
                                                                   : -$signed({2'b00, current_magnitude});
-  assign error = (opposite && balanced) ? escape_error : mueller_error;
+  assign error = escape ? escape_error : mueller_error;
   assign error_usable = slice_positive || slice_negative || previous_positive || previous_negative;
 
-  // PREVIOUS GRID SAMPLE
+  // PREVIOUS GRID SAMPLES
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       previous_sample <= 12'sd0;
       previous_positive <= 1'b0;
       previous_negative <= 1'b0;
+      before_positive <= 1'b0;
+      before_negative <= 1'b0;
+      previous_flat <= 1'b0;
+      half_run <= 4'd0;
     end else if (interpolated_valid && interpolated_emit) begin
       previous_sample <= interpolated_sample;
       previous_positive <= slice_positive;
       previous_negative <= slice_negative;
+      before_positive <= previous_positive;
+      before_negative <= previous_negative;
+      previous_flat <= same_side && close;
+      if (crossing && !escape) begin
+        half_run <= !balanced ? 4'd0 : (half_run == ESCAPE_AFTER) ? half_run : half_run + 4'd1;
+      end
     end
   end
 
@@ -142,7 +175,7 @@ module phase_detector (
       check_sample <= interpolated_sample;
       check_time <= {interpolated_index, interpolated_mu};
       check_gap <= interpolated_gap;
-      check_escape <= opposite && balanced;
+      check_escape <= escape;
     end
   end
 
diff --git a/rtl/reg_bridge.sv b/rtl/reg_bridge.sv
index 3cec6bf..7b12cd9 100644
--- a/rtl/reg_bridge.sv
+++ b/rtl/reg_bridge.sv
@@ -79,7 +79,9 @@ module reg_bridge (
       answered <= 1'b0;
     end else begin
       request_in <= reg_req;
-      if (accept) begin
+      // reg_rst_n asserts two clk_reg edges before reg_clear_n clears this side. A request taken in
+      // between would be cleared and taken again after the core side had issued it, so none is.
+      if (accept && reg_rst_n) begin
         request_level <= 1'b1;
       end else if (release_request) begin
         request_level <= 1'b0;
@@ -140,8 +142,15 @@ module reg_bridge (
   logic request_synced;
   logic core_held;
 
+  // A short rst_reg_n pulse clears this side a few clk_core cycles before the register side drops
+  // request_level, so a request from before the pulse is still high here afterwards. The request
+  // synchronizer resets high, and nothing is issued before it has shown the request low, so such a
+  // request is never issued a second time.
+  logic request_armed;
+
   sync_2ff #(
     .WIDTH             (1),
+    .RESET_VALUE       (1'b1),
     .SYNCHRONOUS_RESET (1'b1)
   ) u_request_sync (
     .clk   (clk_core),
@@ -176,13 +185,14 @@ module reg_bridge (
   logic       issue;
   logic       lost;
 
-  assign issue = request_synced & ~access_pending & ~acknowledge_level & ~core_held & ~acc_busy
+  assign issue = request_synced & request_armed & ~access_pending & ~acknowledge_level & ~core_held & ~acc_busy
                  & (answer_age == 2'd0);
   assign lost = access_pending & core_held & (issue_age == 2'd0);
 
   always_ff @(posedge clk_core) begin
     if (!core_side_clear_n) begin
       acc_req <= 1'b0;
+      request_armed <= 1'b0;
       access_pending <= 1'b0;
       issue_age <= '0;
       answer_age <= '0;
@@ -190,6 +200,9 @@ module reg_bridge (
       read_data <= '0;
     end else begin
       acc_req <= issue;
+      if (!request_synced) begin
+        request_armed <= 1'b1;
+      end
       if (issue) begin
         issue_age <= 2'd3;
       end else if (issue_age != 2'd0) begin
