diff --git a/rtl/burst_timing.sv b/rtl/burst_timing.sv
index f5eac1f..81a7196 100644
--- a/rtl/burst_timing.sv
+++ b/rtl/burst_timing.sv
@@ -281,11 +281,13 @@ module burst_timing (
   // The first stripe of a frame (A0) is not moved by the lateral offset, so the spacing from one frame's
   // first stripe to the next frame's is 960 grid samples within the rounding of the two indices. The
   // record of a frame that is otherwise valid waits for that spacing, which the first stripe after the
-  // frame's closing boundary gives.
+  // frame's closing boundary gives. A valid job holds the spacing it was given until it ends, because a
+  // frame shorter than the job can close and start another frame before the record leaves.
   logic [15:0] first_index;
   logic [15:0] spacing;
   logic        spacing_ready;
   logic        spacing_inside;
+  logic        spacing_held;
 
   assign spacing = det_index - first_index;
 
@@ -295,11 +297,15 @@ module burst_timing (
       spacing_ready <= 1'b0;
       spacing_inside <= 1'b0;
     end else if (boundary) begin
-      spacing_ready <= 1'b0;
+      if (!spacing_held) begin
+        spacing_ready <= 1'b0;
+      end
     end else if (stripe && stripe_number == 5'd0) begin
       first_index <= det_index;
-      spacing_ready <= 1'b1;
-      spacing_inside <= (spacing >= SPACING_SHORTEST) & (spacing <= SPACING_LONGEST);
+      if (!spacing_held) begin
+        spacing_ready <= 1'b1;
+        spacing_inside <= (spacing >= SPACING_SHORTEST) & (spacing <= SPACING_LONGEST);
+      end
     end
   end
 
@@ -488,6 +494,7 @@ module burst_timing (
                          | ((state == FRACTION) & (slot != 3'd5));
   assign late = buffer_reused & (buffer_reused_id == job_buffer) & reread_active;
   assign spacing_timeout = &spacing_wait;
+  assign spacing_held = job_valid & (state != IDLE) & spacing_ready;
   assign frame_emit = (state == FRAME_RECORD) & (holdoff == 2'd0) & divider_free
                       & (~job_valid | spacing_ready | spacing_timeout);
   assign frame_valid = job_valid & spacing_ready & spacing_inside;
