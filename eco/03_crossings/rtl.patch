diff --git a/rtl/adc_capture.sv b/rtl/adc_capture.sv
index 605e48a..d54220a 100644
--- a/rtl/adc_capture.sv
+++ b/rtl/adc_capture.sv
@@ -8,14 +8,32 @@ module adc_capture (
   output logic       cap_valid
 );
 
-  always_ff @(posedge clk_adc or negedge rst_n) begin
-    if (!rst_n) begin
-      cap_data <= '0;
+  // SYNCHRONOUS CLEAR
+  // The FIFO storage, which the core reads, samples these flops. They clear on a synchronized
+  // copy of the ADC reset, so that its assertion never lands inside a FIFO write.
+  logic clear_n;
+
+  sync_2ff #(
+    .WIDTH             (1),
+    .SYNCHRONOUS_RESET (1'b1)
+  ) u_clear_sync (
+    .clk   (clk_adc),
+    .rst_n (1'b1),
+    .d     (rst_n),
+    .q     (clear_n)
+  );
+
+  // CAPTURE
+  always_ff @(posedge clk_adc) begin
+    if (!clear_n) begin
       cap_valid <= 1'b0;
     end else begin
-      cap_data <= adc_data;
       cap_valid <= adc_valid;
     end
   end
 
+  always_ff @(posedge clk_adc) begin
+    cap_data <= adc_data;
+  end
+
 endmodule
diff --git a/rtl/burst_timing.sv b/rtl/burst_timing.sv
index 81a7196..cc64f5a 100644
--- a/rtl/burst_timing.sv
+++ b/rtl/burst_timing.sv
@@ -10,6 +10,7 @@ module burst_timing (
   // DECISIONS
   input  logic        det_valid,
   input  logic        det_bit,
+  input  logic        det_gap,
   input  logic [15:0] det_index,
 
   // FRAME BUFFER
@@ -75,6 +76,7 @@ module burst_timing (
   // samples apart.
   logic [1:0]  decision_history;                  // bits of indices i-1 and i-2
   logic        previous_bit;                      // bit of index i-3
+  logic [1:0]  gap_history;                       // gap flags of indices i-1 and i-2
   logic        stripe;
 
   assign stripe = det_valid & decision_history[1] & ~previous_bit;
@@ -83,9 +85,11 @@ module burst_timing (
     if (!rst_n) begin
       decision_history <= '0;
       previous_bit <= 1'b0;
+      gap_history <= '0;
     end else if (det_valid) begin
       decision_history <= {decision_history[0], det_bit};
       previous_bit <= decision_history[1];
+      gap_history <= {gap_history[0], det_gap};
     end
   end
 
@@ -283,11 +287,15 @@ module burst_timing (
   // record of a frame that is otherwise valid waits for that spacing, which the first stripe after the
   // frame's closing boundary gives. A valid job holds the spacing it was given until it ends, because a
   // frame shorter than the job can close and start another frame before the record leaves.
+  // A gap flag from the boundary up to that first stripe shortens the spacing, so it fails the window as
+  // well. Flags between the boundary and the next frame start belong to the closing frame, which they
+  // already make invalid.
   logic [15:0] first_index;
   logic [15:0] spacing;
   logic        spacing_ready;
   logic        spacing_inside;
   logic        spacing_held;
+  logic        spacing_gap;
 
   assign spacing = det_index - first_index;
 
@@ -296,7 +304,9 @@ module burst_timing (
       first_index <= '0;
       spacing_ready <= 1'b0;
       spacing_inside <= 1'b0;
+      spacing_gap <= 1'b0;
     end else if (boundary) begin
+      spacing_gap <= 1'b0;
       if (!spacing_held) begin
         spacing_ready <= 1'b0;
       end
@@ -304,8 +314,11 @@ module burst_timing (
       first_index <= det_index;
       if (!spacing_held) begin
         spacing_ready <= 1'b1;
-        spacing_inside <= (spacing >= SPACING_SHORTEST) & (spacing <= SPACING_LONGEST);
+        spacing_inside <= (spacing >= SPACING_SHORTEST) & (spacing <= SPACING_LONGEST)
+                          & ~spacing_gap & ~gap_history[1];
       end
+    end else if (det_valid) begin
+      spacing_gap <= spacing_gap | gap_history[1];
     end
   end
 
diff --git a/rtl/durian_ssc.sv b/rtl/durian_ssc.sv
index 2ef86f4..77c738d 100644
--- a/rtl/durian_ssc.sv
+++ b/rtl/durian_ssc.sv
@@ -73,9 +73,23 @@ module durian_ssc (
 
   // RESET LEVELS
   // Each level is a flop in the domain of its reset, high from the assertion until the first
-  // edge after the release. Other domains see it only through their own synchronizers.
+  // edge after the release. Other domains see it only through their own synchronizers. The
+  // FIFO write sides clear on a synchronized copy of the ADC reset, which releases two edges
+  // later, so the ADC level waits for a matching copy before it falls. The core side then
+  // still sees the flush when the cleared write pointer arrives.
   logic core_reset_level;
   logic adc_reset_level;
+  logic adc_clear_n;
+
+  sync_2ff #(
+    .WIDTH             (1),
+    .SYNCHRONOUS_RESET (1'b1)
+  ) u_adc_clear_sync (
+    .clk   (clk_adc),
+    .rst_n (1'b1),
+    .d     (adc_rst_n),
+    .q     (adc_clear_n)
+  );
 
   always_ff @(posedge clk_core or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -89,7 +103,7 @@ module durian_ssc (
     if (!adc_rst_n) begin
       adc_reset_level <= 1'b1;
     end else begin
-      adc_reset_level <= 1'b0;
+      adc_reset_level <= ~adc_clear_n;
     end
   end
 
diff --git a/rtl/input_conditioner.sv b/rtl/input_conditioner.sv
index 3799456..ed6a98a 100644
--- a/rtl/input_conditioner.sv
+++ b/rtl/input_conditioner.sv
@@ -26,18 +26,36 @@ module input_conditioner (
     .gated_clk   (gated_clk)
   );
 
+  // SAMPLE HOLD
+  // A FIFO sample in a cycle with channel_enable low meets no datapath edge, so it is held until the
+  // first edge after the re-enable. The FIFO changes smp_data only on a read, which needs the enable,
+  // and flushes in the first enabled cycle, so the held word is still there and the next sample comes
+  // at least two cycles after it.
+  logic sample_held;
+  logic sample_take;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sample_held <= 1'b0;
+    end else begin
+      sample_held <= (smp_valid | sample_held) & ~channel_enable;
+    end
+  end
+
+  assign sample_take = smp_valid | sample_held;
+
   // VALID PIPELINE
-  // The strobes run on the free clock and drop with the channel enable, so a strobe that was
-  // in flight when the gate closed is not replayed when the channel comes back.
+  // The strobes sit behind the gate with the data they mark, so a stopped clock holds a sample in flight
+  // and the timing loop takes it once after the re-enable.
   logic level_valid;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       level_valid <= 1'b0;
       cond_valid <= 1'b0;
     end else begin
-      level_valid <= smp_valid & channel_enable;
-      cond_valid <= level_valid & channel_enable;
+      level_valid <= sample_take;
+      cond_valid <= level_valid;
     end
   end
 
@@ -74,7 +92,7 @@ module input_conditioner (
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       dc_estimate <= '0;
-    end else if (smp_valid && (cfg_dc_shift != 4'd0)) begin
+    end else if (sample_take && (cfg_dc_shift != 4'd0)) begin
       dc_estimate <= dc_estimate + tracker_step;
     end
   end
@@ -89,7 +107,7 @@ module input_conditioner (
       level_data <= '0;
       level_gap <= 1'b0;
       level_gain <= '0;
-    end else if (smp_valid) begin
+    end else if (sample_take) begin
       level_data <= level;
       level_gap <= smp_gap;
       level_gain <= cfg_gain;
diff --git a/rtl/lms_equalizer.sv b/rtl/lms_equalizer.sv
index 718d202..dba6f94 100644
--- a/rtl/lms_equalizer.sv
+++ b/rtl/lms_equalizer.sv
@@ -215,14 +215,13 @@ module lms_equalizer #(
   end
 
   // OUTPUT STROBE
-  // The output strobe is held on the ungated clock so that it falls when the channel is
-  // disabled. A gated flop would keep a pulse high while the clock is stopped, and the frame
-  // buffer reads it on the ungated clock.
-  always_ff @(posedge clk or negedge rst_n) begin
+  // The strobe sits behind the gate, so a stopped clock holds it high until the detector's next edge
+  // takes it. The frame buffer takes it only in a cycle after a datapath edge, which is once.
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       eq_valid <= 1'b0;
     end else begin
-      eq_valid <= channel_enable && grid_valid && sum_filled;
+      eq_valid <= grid_valid && sum_filled;
     end
   end
 
diff --git a/rtl/ml_detector.sv b/rtl/ml_detector.sv
index 53bb0ee..896d3e6 100644
--- a/rtl/ml_detector.sv
+++ b/rtl/ml_detector.sv
@@ -6,9 +6,11 @@ module ml_detector (
   input  logic        scan_en,
   input  logic        eq_valid,
   input  logic [15:0] eq_sample,
+  input  logic        eq_gap,
   input  logic [14:0] cfg_eq_level,
   output logic        det_valid,
   output logic        det_bit,
+  output logic        det_gap,
   output logic [15:0] det_index
 );
 
@@ -44,6 +46,7 @@ module ml_detector (
   assign magnitude_minus = error_minus[16] ? 16'(-error_minus) : error_minus[15:0];
 
   logic        branch_valid;
+  logic        branch_gap;
   logic [15:0] branch_zero;                        // |z|
   logic [15:0] branch_plus;                        // |z - L|
   logic [15:0] branch_minus;                       // |z + L|
@@ -51,12 +54,14 @@ module ml_detector (
   always_ff @(posedge datapath_clk or negedge rst_n) begin
     if (!rst_n) begin
       branch_valid <= 1'b0;
+      branch_gap <= 1'b0;
       branch_zero <= '0;
       branch_plus <= '0;
       branch_minus <= '0;
     end else begin
       branch_valid <= eq_valid;
       if (eq_valid) begin
+        branch_gap <= eq_gap;
         branch_zero <= magnitude_zero;
         branch_plus <= magnitude_plus;
         branch_minus <= magnitude_minus;
@@ -102,11 +107,13 @@ module ml_detector (
   assign lower_odd = (chosen[3] < chosen[2]) ? chosen[3] : chosen[2];
   assign lowest = (lower_odd < lower_even) ? lower_odd : lower_even;
 
-  logic metric_valid;
+  logic        metric_valid;
+  logic [15:0] gap_history;                        // bit k is the gap flag of sample m-k
 
   always_ff @(posedge datapath_clk or negedge rst_n) begin
     if (!rst_n) begin
       metric_valid <= 1'b0;
+      gap_history <= '0;
       for (int state = 0; state < STATES; state++) begin
         metric[state] <= '0;
         survivor[state] <= '0;
@@ -114,6 +121,7 @@ module ml_detector (
     end else begin
       metric_valid <= branch_valid;
       if (branch_valid) begin
+        gap_history <= {gap_history[14:0], branch_gap};
         for (int state = 0; state < STATES; state++) begin
           metric[state] <= chosen[state] - lowest;
           if (take_one[state]) begin
@@ -143,16 +151,19 @@ module ml_detector (
   end
 
   // DECISIONS
-  // The index starts one below m - 15 of the first sample.
+  // The index starts one below m - 15 of the first sample. The gap flag goes out with the decision of
+  // its own sample.
   always_ff @(posedge datapath_clk or negedge rst_n) begin
     if (!rst_n) begin
       det_valid <= 1'b0;
       det_bit <= 1'b0;
+      det_gap <= 1'b0;
       det_index <= 16'hFFF0;
     end else begin
       det_valid <= metric_valid;
       if (metric_valid) begin
         det_bit <= decision;
+        det_gap <= gap_history[15];
         det_index <= det_index + 16'd1;
       end
     end
diff --git a/rtl/reg_bridge.sv b/rtl/reg_bridge.sv
index 6f6d645..9b5b915 100644
--- a/rtl/reg_bridge.sv
+++ b/rtl/reg_bridge.sv
@@ -31,43 +31,76 @@ module reg_bridge (
   logic        acknowledge_level;   // clk_core to clk_reg
   logic [31:0] read_data;           // held while acknowledge_level is high
 
+  // REGISTER PORT SIDE CLEAR
+  // The held request below loads on accept, and the core reads it, so the flops behind accept
+  // clear on a synchronized copy of reg_rst_n and change only at clk_reg edges. reg_ack and
+  // reg_rdata keep the asynchronous reset, so the port drops its acknowledge at once.
+  logic reg_clear_n;
+
+  sync_2ff #(
+    .WIDTH             (1),
+    .SYNCHRONOUS_RESET (1'b1)
+  ) u_reg_clear_sync (
+    .clk   (clk_reg),
+    .rst_n (1'b1),
+    .d     (reg_rst_n),
+    .q     (reg_clear_n)
+  );
+
   // REGISTER PORT SIDE
   // The acknowledge synchronizer resets high, so after rst_reg_n no request is taken before
   // the core side has been seen with its acknowledge low.
   logic request_in;
   logic acknowledge_synced;
+  logic answered;
   logic accept;
+  logic release_request;
+  logic answer;
 
   sync_2ff #(
-    .WIDTH       (1),
-    .RESET_VALUE (1'b1)
+    .WIDTH             (1),
+    .RESET_VALUE       (1'b1),
+    .SYNCHRONOUS_RESET (1'b1)
   ) u_acknowledge_sync (
     .clk   (clk_reg),
-    .rst_n (reg_rst_n),
+    .rst_n (reg_clear_n),
     .d     (acknowledge_level),
     .q     (acknowledge_synced)
   );
 
-  assign accept = request_in & ~request_level & ~reg_ack & ~acknowledge_synced;
+  assign accept = request_in & ~request_level & ~answered & ~acknowledge_synced;
+  assign release_request = ~accept & answered & ~request_in;
+  assign answer = ~accept & ~release_request & request_level & acknowledge_synced & ~answered;
 
-  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
-    if (!reg_rst_n) begin
+  always_ff @(posedge clk_reg) begin
+    if (!reg_clear_n) begin
       request_in <= 1'b0;
       request_level <= 1'b0;
-      reg_ack <= 1'b0;
-      reg_rdata <= '0;
+      answered <= 1'b0;
     end else begin
       request_in <= reg_req;
       if (accept) begin
         request_level <= 1'b1;
-      end else if (reg_ack && !request_in) begin
+      end else if (release_request) begin
         request_level <= 1'b0;
-        reg_ack <= 1'b0;
-      end else if (request_level && acknowledge_synced && !reg_ack) begin
-        reg_ack <= 1'b1;
-        if (!hold_write) begin
-          reg_rdata <= read_data;
-        end
+        answered <= 1'b0;
+      end else if (answer) begin
+        answered <= 1'b1;
+      end
+    end
+  end
+
+  // PORT OUTPUTS
+  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
+    if (!reg_rst_n) begin
+      reg_ack <= 1'b0;
+      reg_rdata <= '0;
+    end else if (release_request) begin
+      reg_ack <= 1'b0;
+    end else if (answer) begin
+      reg_ack <= 1'b1;
+      if (!hold_write) begin
+        reg_rdata <= read_data;
       end
     end
   end
@@ -81,25 +114,44 @@ module reg_bridge (
     end
   end
 
+  // CORE SIDE CLEAR
+  // The register file and the channels sample acc_req and the access registers, so the core
+  // side clears on a synchronized copy of core_side_rst_n and changes only at clk_core edges.
+  // It stops issuing two edges after rst_reg_n asserts, and only a request that was already
+  // synchronized can be issued in between, from held registers that the reset leaves alone.
+  logic core_side_clear_n;
+
+  sync_2ff #(
+    .WIDTH             (1),
+    .SYNCHRONOUS_RESET (1'b1)
+  ) u_core_side_clear_sync (
+    .clk   (clk_core),
+    .rst_n (1'b1),
+    .d     (core_side_rst_n),
+    .q     (core_side_clear_n)
+  );
+
   // CORE SIDE SYNCHRONIZERS
   logic request_synced;
   logic core_held;
 
   sync_2ff #(
-    .WIDTH (1)
+    .WIDTH             (1),
+    .SYNCHRONOUS_RESET (1'b1)
   ) u_request_sync (
     .clk   (clk_core),
-    .rst_n (core_side_rst_n),
+    .rst_n (core_side_clear_n),
     .d     (request_level),
     .q     (request_synced)
   );
 
   sync_2ff #(
-    .WIDTH       (1),
-    .RESET_VALUE (1'b1)
+    .WIDTH             (1),
+    .RESET_VALUE       (1'b1),
+    .SYNCHRONOUS_RESET (1'b1)
   ) u_core_reset_sync (
     .clk   (clk_core),
-    .rst_n (core_side_rst_n),
+    .rst_n (core_side_clear_n),
     .d     (core_reset_level),
     .q     (core_held)
   );
@@ -110,19 +162,25 @@ module reg_bridge (
   // issue_age skips the three views that cannot tell whether the register file sampled the
   // request. A later view of the reset while the access is still pending clears it, and the
   // access is issued again once the core is out of reset.
+  // An answer taken as the core reset asserts can hold a mix of old and cleared bits, and the
+  // reset shows in core_held within two edges. Each answer therefore waits two cycles before
+  // it is acknowledged, and is dropped like a lost access if the reset shows meanwhile.
   logic       access_pending;
   logic [1:0] issue_age;
+  logic [1:0] answer_age;
   logic       issue;
   logic       lost;
 
-  assign issue = request_synced & ~access_pending & ~acknowledge_level & ~core_held & ~acc_busy;
+  assign issue = request_synced & ~access_pending & ~acknowledge_level & ~core_held & ~acc_busy
+                 & (answer_age == 2'd0);
   assign lost = access_pending & core_held & (issue_age == 2'd0);
 
-  always_ff @(posedge clk_core or negedge core_side_rst_n) begin
-    if (!core_side_rst_n) begin
+  always_ff @(posedge clk_core) begin
+    if (!core_side_clear_n) begin
       acc_req <= 1'b0;
       access_pending <= 1'b0;
       issue_age <= '0;
+      answer_age <= '0;
       acknowledge_level <= 1'b0;
       read_data <= '0;
     end else begin
@@ -136,10 +194,13 @@ module reg_bridge (
         access_pending <= 1'b1;
       end else if (access_pending && acc_done) begin
         access_pending <= 1'b0;
-        acknowledge_level <= 1'b1;
+        answer_age <= 2'd2;
         read_data <= acc_rdata;
       end else if (lost) begin
         access_pending <= 1'b0;
+      end else if (answer_age != 2'd0) begin
+        answer_age <= core_held ? 2'd0 : answer_age - 2'd1;
+        acknowledge_level <= (answer_age == 2'd1) & ~core_held;
       end else if (acknowledge_level && !request_synced) begin
         acknowledge_level <= 1'b0;
       end
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index 0849228..450be2a 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -128,8 +128,22 @@ module register_file (
   // ACCESS SEQUENCE
   // A shared or unlisted address answers in the next cycle. A channel access is passed on
   // and answers in the cycle after the channel's own acknowledge.
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  // The bridge, which the core reset does not clear, samples these flops, so they clear on a
+  // synchronized copy of rst_n that asserts and releases two edges late.
+  logic clear_n;
+
+  sync_2ff #(
+    .WIDTH             (1),
+    .SYNCHRONOUS_RESET (1'b1)
+  ) u_clear_sync (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (rst_n),
+    .q     (clear_n)
+  );
+
+  always_ff @(posedge clk) begin
+    if (!clear_n) begin
       channel_acc_req <= '0;
       acc_busy <= 1'b0;
       acc_done <= 1'b0;
diff --git a/rtl/sample_fifo.sv b/rtl/sample_fifo.sv
index 8ba7ee4..410107d 100644
--- a/rtl/sample_fifo.sv
+++ b/rtl/sample_fifo.sv
@@ -41,35 +41,54 @@ module sample_fifo (
     return result;
   endfunction
 
+  // WRITE SIDE CLEAR
+  // Every write-side flop reaches the storage, which the core reads, so none of them has an
+  // asynchronous reset. They clear on a synchronized copy of the ADC reset instead, two edges
+  // after its assertion and its release, and the ADC reset level is held to match.
+  logic write_clear_n;
+
+  sync_2ff #(
+    .WIDTH             (1),
+    .SYNCHRONOUS_RESET (1'b1)
+  ) u_write_clear_sync (
+    .clk   (wr_clk),
+    .rst_n (1'b1),
+    .d     (wr_rst_n),
+    .q     (write_clear_n)
+  );
+
   // WRITE SIDE SYNCHRONIZERS
   logic [3:0] read_gray_synced;
   logic       core_flush;
   logic       write_enable;
 
   sync_2ff #(
-    .WIDTH (4)
+    .WIDTH             (4),
+    .SYNCHRONOUS_RESET (1'b1)
   ) u_read_pointer_sync (
     .clk   (wr_clk),
-    .rst_n (wr_rst_n),
+    .rst_n (write_clear_n),
     .d     (read_gray),
     .q     (read_gray_synced)
   );
 
   sync_2ff #(
-    .WIDTH       (1),
-    .RESET_VALUE (1'b1)
+    .WIDTH             (1),
+    .RESET_VALUE       (1'b1),
+    .SYNCHRONOUS_RESET (1'b1)
   ) u_core_reset_sync (
     .clk   (wr_clk),
-    .rst_n (wr_rst_n),
+    .rst_n (write_clear_n),
     .d     (core_reset_level),
     .q     (core_flush)
   );
 
   sync_2ff #(
-    .WIDTH (1)
+    .WIDTH             (1),
+    .SYNCHRONOUS_RESET (1'b1)
   ) u_enable_sync (
     .clk   (wr_clk),
-    .rst_n (wr_rst_n),
+    .rst_n (write_clear_n),
     .d     (channel_enable),
     .q     (write_enable)
   );
@@ -84,8 +103,8 @@ module sample_fifo (
   assign write_accept = wr_valid & write_enable & ~core_flush & ~full;
   assign write_binary_next = write_binary + 4'd1;
 
-  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
-    if (!wr_rst_n) begin
+  always_ff @(posedge wr_clk) begin
+    if (!write_clear_n) begin
       write_binary <= '0;
       write_gray <= '0;
       write_gap <= 1'b1;
diff --git a/rtl/ssc_channel.sv b/rtl/ssc_channel.sv
index 1fcdf9c..ee0f06d 100644
--- a/rtl/ssc_channel.sv
+++ b/rtl/ssc_channel.sv
@@ -182,6 +182,7 @@ module ssc_channel #(
   // DETECTOR
   logic        det_valid;
   logic        det_bit;
+  logic        det_gap;
   logic [15:0] det_index;
 
   ml_detector u_ml_detector (
@@ -191,9 +192,11 @@ module ssc_channel #(
     .scan_en        (scan_en),
     .eq_valid       (eq_valid),
     .eq_sample      (eq_sample),
+    .eq_gap         (eq_gap),
     .cfg_eq_level   (cfg_eq_level),
     .det_valid      (det_valid),
     .det_bit        (det_bit),
+    .det_gap        (det_gap),
     .det_index      (det_index)
   );
 
@@ -229,6 +232,7 @@ module ssc_channel #(
     .cfg_freeze       (cfg_freeze),
     .det_valid        (det_valid),
     .det_bit          (det_bit),
+    .det_gap          (det_gap),
     .det_index        (det_index),
     .fc_valid         (fc_valid),
     .fc_seq           (fc_seq),
diff --git a/rtl/sync_2ff.sv b/rtl/sync_2ff.sv
index 0c9f592..e728683 100644
--- a/rtl/sync_2ff.sv
+++ b/rtl/sync_2ff.sv
@@ -1,7 +1,8 @@
 // Two-flop synchronizer for levels and Gray-coded pointers.
 module sync_2ff #(
-  parameter int               WIDTH       = 1,
-  parameter logic [WIDTH-1:0] RESET_VALUE = '0
+  parameter int               WIDTH             = 1,
+  parameter logic [WIDTH-1:0] RESET_VALUE       = '0,
+  parameter bit               SYNCHRONOUS_RESET = 1'b0
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -9,10 +10,21 @@ module sync_2ff #(
   output logic [WIDTH-1:0] q
 );
 
+  // RESET STYLE
+  // A synchronous reset keeps both stages changing only at clock edges, for a synchronizer whose
+  // output is sampled outside its reset.
+  logic             clear_n;
+  logic             load_n;
   logic [WIDTH-1:0] first_stage;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  assign clear_n = SYNCHRONOUS_RESET ? 1'b1 : rst_n;
+  assign load_n = SYNCHRONOUS_RESET ? rst_n : 1'b1;
+
+  always_ff @(posedge clk or negedge clear_n) begin
+    if (!clear_n) begin
+      first_stage <= RESET_VALUE;
+      q <= RESET_VALUE;
+    end else if (!load_n) begin
       first_stage <= RESET_VALUE;
       q <= RESET_VALUE;
     end else begin
