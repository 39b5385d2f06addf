diff --git a/rtl/burst_timing.sv b/rtl/burst_timing.sv
index cc64f5a..c4a48c9 100644
--- a/rtl/burst_timing.sv
+++ b/rtl/burst_timing.sv
@@ -36,7 +36,15 @@ module burst_timing (
   // RECORDS
   output logic        rec_valid,
   output logic [63:0] rec_data,
-  output logic [11:0] last_seq
+  output logic [11:0] last_seq,
+
+  // SPACING SLIP
+  output logic        spacing_slip,
+  output logic        spacing_late,      // the slipped spacing is 962, not 958
+
+  // GRID SHIFT
+  output logic        shift_valid,
+  output logic [7:0]  shift_index
 );
 
   localparam logic [5:0]  BURST_GAP_LAST = 6'd39;        // a burst ends 40 samples after its last stripe
@@ -46,6 +54,11 @@ module burst_timing (
   localparam logic [9:0]  OFFSET_LAST = 10'd1022;           // highest j whose neighbours are stored
   localparam logic [15:0] SPACING_SHORTEST = 16'd959;
   localparam logic [15:0] SPACING_LONGEST = 16'd961;
+  localparam logic [11:0] WATCH_LAST = 12'd2047;
+  localparam logic [11:0] WATCH_START = 12'hFFE;   // -2
+  localparam logic [15:0] SHIFT_LEAD = 16'd64;
+  localparam logic [15:0] SLIP_SHORT = 16'd958;
+  localparam logic [15:0] SLIP_LONG = 16'd962;
   localparam int          SLOTS = 6;                        // timing stripes A0 A2 B0 B2 C0 C2
 
   // CLOCK GATES
@@ -281,6 +294,40 @@ module burst_timing (
     end
   end
 
+  // FRAME WATCHDOG
+  // A lateral offset near half a grid sample can hold the loop with one group of bursts half a grid
+  // sample off, where the equalizer's gain falls until that group is no longer found. Bursts without a
+  // frame boundary for 2048 indices ask for a grid shift of a quarter grid sample at index i + 64, which the
+  // frame buffer and the equalizer carry out if the loop is locked there. They compare the low eight
+  // bits of the index, since the grid reaches it within 64 samples. The first two steps after the reset
+  // process the indices before the first grid sample, so the count starts at -2.
+  logic [11:0] watch_count;
+  logic        watch_bursts;
+  logic        watch_expired;
+
+  assign watch_expired = det_valid & ~boundary & (watch_count == WATCH_LAST);
+
+  always_ff @(posedge datapath_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      watch_count <= WATCH_START;
+      watch_bursts <= 1'b0;
+      shift_valid <= 1'b0;
+      shift_index <= '0;
+    end else begin
+      shift_valid <= watch_expired & (watch_bursts | burst_end);
+      if (watch_expired) begin
+        shift_index <= 8'(det_index - DECISION_DELAY + SHIFT_LEAD);
+      end
+      if (boundary || watch_expired) begin
+        watch_count <= '0;
+        watch_bursts <= 1'b0;
+      end else if (det_valid) begin
+        watch_count <= watch_count + 12'd1;
+        watch_bursts <= watch_bursts | burst_end;
+      end
+    end
+  end
+
   // FIRST-STRIPE SPACING
   // The first stripe of a frame (A0) is not moved by the lateral offset, so the spacing from one frame's
   // first stripe to the next frame's is 960 grid samples within the rounding of the two indices. The
@@ -296,8 +343,14 @@ module burst_timing (
   logic        spacing_inside;
   logic        spacing_held;
   logic        spacing_gap;
+  logic        spacing_window;
+  logic        spacing_short;
+  logic        spacing_long;
 
   assign spacing = det_index - first_index;
+  assign spacing_window = (spacing >= SPACING_SHORTEST) & (spacing <= SPACING_LONGEST);
+  assign spacing_short = spacing == SLIP_SHORT;
+  assign spacing_long = spacing == SLIP_LONG;
 
   always_ff @(posedge datapath_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -305,6 +358,8 @@ module burst_timing (
       spacing_ready <= 1'b0;
       spacing_inside <= 1'b0;
       spacing_gap <= 1'b0;
+      spacing_slip <= 1'b0;
+      spacing_late <= 1'b0;
     end else if (boundary) begin
       spacing_gap <= 1'b0;
       if (!spacing_held) begin
@@ -314,9 +369,10 @@ module burst_timing (
       first_index <= det_index;
       if (!spacing_held) begin
         spacing_ready <= 1'b1;
-        spacing_inside <= (spacing >= SPACING_SHORTEST) & (spacing <= SPACING_LONGEST)
-                          & ~spacing_gap & ~gap_history[1];
+        spacing_inside <= spacing_window & ~spacing_gap & ~gap_history[1];
       end
+      spacing_slip <= (spacing_short | spacing_long) & ~spacing_gap & ~gap_history[1];
+      spacing_late <= spacing_long;
     end else if (det_valid) begin
       spacing_gap <= spacing_gap | gap_history[1];
     end
diff --git a/rtl/frame_buffer.sv b/rtl/frame_buffer.sv
index d5cd95b..a8d66ba 100644
--- a/rtl/frame_buffer.sv
+++ b/rtl/frame_buffer.sv
@@ -26,7 +26,12 @@ module frame_buffer (
   output logic        fc_buffer,
   output logic        buffer_reused,
   output logic        buffer_reused_id,
+  input  logic        spacing_slip,
+  input  logic        shift_valid,
+  input  logic [7:0]  shift_index,
   output logic        lock_clear,
+  output logic        frequency_restart,
+  output logic        grid_shift,
   output logic        relock_wait,
 
   // REREAD PORT
@@ -222,18 +227,76 @@ module frame_buffer (
     end
   end
 
+  // GRID SHIFT
+  // The shift reaches the loop filter like the lock clear, before the kick of the fourth grid sample after
+  // its index.
+  logic        shift_waiting;
+  logic [7:0]  shift_at;
+  logic        shift_hit;
+  logic        shift_start;
+  logic        shift_held;
+
+  assign shift_hit = sample_take & shift_waiting & (eq_index[7:0] == shift_at);
+  assign shift_start = shift_hit & eq_lock;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      shift_waiting <= 1'b0;
+      shift_at <= '0;
+      shift_held <= 1'b0;
+    end else begin
+      if (shift_valid && datapath_ticked) begin
+        shift_waiting <= 1'b1;
+        shift_at <= shift_index;
+      end else if (shift_hit) begin
+        shift_waiting <= 1'b0;
+      end
+      shift_held <= (shift_start | shift_held) & ~channel_enable;
+    end
+  end
+
+  assign grid_shift = shift_start | shift_held;
+
+  // SPACING SLIP
+  // A loop whose frequency is off by half a grid sample per burst gap keeps its phase error small and its
+  // score high, while the first stripes drift. Two frames in a row whose first-stripe spacing lies just
+  // outside its window, with no gap in either, clear the score and step the integrator by the spacing
+  // error. The spacing of a frame is known at the next frame's first stripe, so each close judges the
+  // frame before it.
+  logic spacing_slipped;
+  logic spacing_once;
+  logic closed_gap;
+  logic restart_unlock;
+  logic restart_held;
+
+  assign spacing_slipped = spacing_slip & ~closed_gap;
+  assign restart_unlock = frame_close & spacing_slipped & spacing_once;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      spacing_once <= 1'b0;
+      closed_gap <= 1'b1;
+    end else if (frame_close) begin
+      spacing_once <= spacing_slipped & ~spacing_once;
+      closed_gap <= frame_gap | eq_gap;
+    end
+  end
+
   // The lock score must be cleared before the error of the fourth grid sample after the frame start,
   // which can reach the phase detector in the next cycle, so the clear goes to it without a register.
   // It is held until a cycle in which the datapath clock runs.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       unlock_held <= 1'b0;
+      restart_held <= 1'b0;
     end else begin
-      unlock_held <= (slip_unlock | unlock_held) & ~channel_enable;
+      unlock_held <= (slip_unlock | restart_unlock | unlock_held) & ~channel_enable;
+      restart_held <= (restart_unlock | restart_held) & ~channel_enable;
     end
   end
 
-  assign lock_clear = slip_unlock | unlock_held;
+  assign lock_clear = slip_unlock | restart_unlock | unlock_held;
+  assign frequency_restart = restart_unlock | restart_held;
 
   // RELOCK
   // The score recovers within a frame after a clear, so the lock bit of the status registers reads 0 from
@@ -247,7 +310,7 @@ module frame_buffer (
     if (!rst_n) begin
       relock_wait <= 1'b0;
       relock_passes <= 1'b0;
-    end else if (slip_unlock) begin
+    end else if (slip_unlock || restart_unlock) begin
       relock_wait <= 1'b1;
       relock_passes <= 1'b0;
     end else if (frame_close && relock_wait) begin
diff --git a/rtl/lms_equalizer.sv b/rtl/lms_equalizer.sv
index 480e6fa..53cd404 100644
--- a/rtl/lms_equalizer.sv
+++ b/rtl/lms_equalizer.sv
@@ -18,6 +18,8 @@ module lms_equalizer #(
   input  logic                  tap_write,
   input  logic [3:0]            tap_index,
   input  logic signed [15:0]    tap_wdata,
+  input  logic                  shift_valid,       // watchdog grid shift at shift_index
+  input  logic [7:0]            shift_index,
   output logic [EQ_TAPS*16-1:0] taps,              // tap i in bits 16*i +: 16
   output logic                  eq_valid,
   output logic signed [15:0]    eq_sample,
@@ -42,6 +44,7 @@ module lms_equalizer #(
   logic                            tap_clk;
   logic signed [15:0]              tap [EQ_TAPS];
   logic                            tap_update;
+  logic                            tap_restore;
   logic                            tap_clock_enable;
 
   // CLOCK GATES
@@ -53,7 +56,7 @@ module lms_equalizer #(
   );
 
   // A tap write passes while the channel is disabled, so firmware can load taps before enabling it.
-  assign tap_clock_enable = (channel_enable && tap_update) || tap_write;
+  assign tap_clock_enable = (channel_enable && (tap_update || tap_restore)) || tap_write;
 
   clock_gate u_tap_clock_gate (
     .clk         (clk),
@@ -280,6 +283,37 @@ module lms_equalizer #(
     end
   end
 
+  // TAP RESTORE
+  // At the watchdog's grid shift, a locked loop with adaptation enabled puts the taps back to their reset
+  // values in place of that sample's update.
+  logic [7:0]  next_index;                         // low bits of the next strobe's index
+  logic        shift_waiting;
+  logic [7:0]  shift_at;
+  logic        restore_armed;
+
+  assign tap_restore = grid_valid && restore_armed;
+
+  always_ff @(posedge gated_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      next_index <= '0;
+      shift_waiting <= 1'b0;
+      shift_at <= '0;
+      restore_armed <= 1'b0;
+    end else begin
+      if (shift_valid) begin
+        shift_waiting <= 1'b1;
+        shift_at <= shift_index;
+      end
+      if (grid_valid) begin
+        next_index <= next_index + 8'd1;
+        restore_armed <= shift_waiting && (next_index == shift_at) && grid_lock && cfg_adapt_enable;
+        if (shift_waiting && next_index == shift_at && !shift_valid) begin
+          shift_waiting <= 1'b0;
+        end
+      end
+    end
+  end
+
   // TAP BANK
   // The update of sample m loads at the strobe of sample m+1. The products of z[m] read the taps
   // at that same edge, so z[m] still sees the taps before the update and z[m+1] those after it.
@@ -332,6 +366,8 @@ module lms_equalizer #(
         tap[i] <= RESET_VALUE;
       end else if (tap_write && (tap_index == 4'(i))) begin
         tap[i] <= tap_wdata;
+      end else if (tap_restore && channel_enable) begin
+        tap[i] <= RESET_VALUE;
       end else if (tap_update && channel_enable) begin
         tap[i] <= updated;
       end
diff --git a/rtl/loop_filter.sv b/rtl/loop_filter.sv
index d2efd1f..1aec36e 100644
--- a/rtl/loop_filter.sv
+++ b/rtl/loop_filter.sv
@@ -6,14 +6,19 @@ module loop_filter (
   input  logic               scan_en,
   input  logic               filter_valid,
   input  logic               filter_update,
+  input  logic               filter_emit,
   input  logic signed [13:0] filter_error,
   input  logic [1:0]         filter_index,
   input  logic               cfg_loop_enable,
   input  logic [4:0]         cfg_kp,
   input  logic [4:0]         cfg_ki,
+  input  logic [31:0]        cfg_step,
+  input  logic               frequency_restart,   // step the integrator at the next valid error
+  input  logic               spacing_late,
+  input  logic               grid_shift,          // add a quarter grid sample to the next grid sample's kick
   input  logic [1:0]         read_index,
   output logic signed [31:0] delayed_integral,
-  output logic signed [28:0] delayed_kick
+  output logic signed [30:0] delayed_kick
 );
 
   localparam logic signed [46:0] INTEGRAL_MAXIMUM = 47'sd2147483647;
@@ -37,11 +42,62 @@ module loop_filter (
   // them: sample n-4 then arrived 8 or more cycles earlier, and its entry is
   // written 5 cycles after its NCO step. No other stage needs the spacing.
   logic signed [31:0] ring_integral [4];
-  logic signed [28:0] ring_kick [4];
+  logic signed [30:0] ring_kick [4];
 
   assign delayed_integral = ring_integral[read_index];
   assign delayed_kick = ring_kick[read_index];
 
+  // FREQUENCY STEP
+  // The step is 2 * STEP / 1024, up for a spacing of 962 and down for 958, rounded toward minus
+  // infinity. It is registered from spacing_late, which holds from the first stripe that gave it until
+  // the next one, and from the direction kept at the restart while an update is pending.
+  logic               frequency_up;
+  logic               frequency_late;
+  logic signed [34:0] frequency_product;
+  logic signed [27:0] frequency_step;
+  logic               frequency_pending;
+  logic               frequency_apply;
+
+  assign frequency_late = frequency_pending ? frequency_up : spacing_late;
+  assign frequency_product = frequency_late ? $signed({2'b00, cfg_step, 1'b0}) : -$signed({2'b00, cfg_step, 1'b0});
+  assign frequency_apply = frequency_restart | frequency_pending;
+
+  always_ff @(posedge gated_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      frequency_step <= '0;
+      frequency_up <= 1'b0;
+      frequency_pending <= 1'b0;
+    end else begin
+      frequency_step <= 28'($signed(frequency_product[34:10]));
+      if (frequency_restart) begin
+        frequency_up <= spacing_late;
+      end
+      if (filter_valid && filter_update) begin
+        frequency_pending <= 1'b0;
+      end else if (frequency_restart) begin
+        frequency_pending <= 1'b1;
+      end
+    end
+  end
+
+  // GRID SHIFT
+  logic        shift_pending;
+  logic        shift_apply;
+  logic [29:0] shift_quarter;
+
+  assign shift_apply = (grid_shift || shift_pending) && filter_emit;
+  assign shift_quarter = cfg_step[31:2];
+
+  always_ff @(posedge gated_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      shift_pending <= 1'b0;
+    end else if (filter_valid && filter_emit) begin
+      shift_pending <= 1'b0;
+    end else if (grid_shift) begin
+      shift_pending <= 1'b1;
+    end
+  end
+
   // INTEGRAL PATH
   logic signed [31:0] previous_integral;  // I[n-1]
   logic signed [45:0] error_wide;
@@ -52,7 +108,7 @@ module loop_filter (
   assign previous_integral = ring_integral[filter_index - 2'd1];
   assign error_wide = filter_error;
   assign integral_step = error_wide <<< cfg_ki;
-  assign integral_sum = previous_integral + integral_step;
+  assign integral_sum = previous_integral + integral_step + (frequency_apply ? frequency_step : 28'sd0);
 
   always_comb begin
     if (integral_sum > INTEGRAL_MAXIMUM) begin
@@ -82,18 +138,21 @@ module loop_filter (
 
   // FILTER UPDATE
   logic signed [31:0] integral_next;
-  logic signed [28:0] kick_next;
+  logic signed [30:0] kick_next;
+  logic signed [30:0] kick_shift;
+
+  assign kick_shift = shift_apply ? $signed({1'b0, shift_quarter}) : 31'sd0;
 
   always_comb begin
     if (!cfg_loop_enable) begin
       integral_next = 32'sd0;
-      kick_next = 29'sd0;
+      kick_next = 31'sd0;
     end else if (filter_update) begin
       integral_next = integral_limited;
-      kick_next = kick_limited;
+      kick_next = 31'(kick_limited) + kick_shift;
     end else begin
       integral_next = previous_integral;
-      kick_next = 29'sd0;
+      kick_next = kick_shift;
     end
   end
 
@@ -101,7 +160,7 @@ module loop_filter (
     if (!rst_n) begin
       for (int i = 0; i < 4; i++) begin
         ring_integral[i] <= 32'sd0;
-        ring_kick[i] <= 29'sd0;
+        ring_kick[i] <= 31'sd0;
       end
     end else if (filter_valid) begin
       ring_integral[filter_index] <= integral_next;
diff --git a/rtl/nco.sv b/rtl/nco.sv
index 7d6287c..8c9057c 100644
--- a/rtl/nco.sv
+++ b/rtl/nco.sv
@@ -8,7 +8,7 @@ module nco (
   input  logic               sample_gap,
   input  logic [31:0]        cfg_step,          // unsigned, 29 fractional bits
   input  logic signed [31:0] delayed_integral,  // I[n-4]
-  input  logic signed [28:0] delayed_kick,      // K[n-4]
+  input  logic signed [30:0] delayed_kick,      // K[n-4]
   output logic [1:0]         read_index,        // n mod 4 of the arriving sample
   output logic               step_valid,
   output logic               step_emit,
diff --git a/rtl/phase_detector.sv b/rtl/phase_detector.sv
index 245e687..b3ff20b 100644
--- a/rtl/phase_detector.sv
+++ b/rtl/phase_detector.sv
@@ -15,6 +15,7 @@ module phase_detector (
   input  logic               lock_clear,
   output logic               filter_valid,         // one strobe per input sample
   output logic               filter_update,        // grid sample with a valid error
+  output logic               filter_emit,          // grid sample
   output logic signed [13:0] filter_error,
   output logic [1:0]         filter_index,         // n mod 4
   output logic               grid_valid,
@@ -157,6 +158,7 @@ module phase_detector (
     if (!rst_n) begin
       filter_valid <= 1'b0;
       filter_update <= 1'b0;
+      filter_emit <= 1'b0;
       filter_error <= 14'sd0;
       filter_index <= 2'd0;
       check_valid <= 1'b0;
@@ -168,6 +170,7 @@ module phase_detector (
     end else begin
       filter_valid <= interpolated_valid;
       filter_update <= interpolated_valid && interpolated_emit && error_usable;
+      filter_emit <= interpolated_valid && interpolated_emit;
       filter_error <= error;
       filter_index <= interpolated_index[1:0];
       check_valid <= interpolated_valid;
diff --git a/rtl/reg_bridge.sv b/rtl/reg_bridge.sv
index 7b12cd9..16d645e 100644
--- a/rtl/reg_bridge.sv
+++ b/rtl/reg_bridge.sv
@@ -174,8 +174,11 @@ module reg_bridge (
   // An access in flight when the core reset arrives is lost with the register file. The
   // reset level is seen two cycles late and stays high one edge past the release, so
   // issue_age skips the three views that cannot tell whether the register file sampled the
-  // request. A later view of the reset while the access is still pending clears it, and the
-  // access is issued again once the core is out of reset.
+  // request. A reset pulse shorter than a clk_core period shows in core_held for only those
+  // three views when the issue falls just before them, so reset_seen keeps any view of the
+  // reset since the issue. A view of the reset while the access is still pending, kept or
+  // current, clears it once issue_age has run out, and the access is issued again once the
+  // core is out of reset.
   // An answer taken as the core reset asserts can hold a mix of old and cleared bits, and the
   // reset shows in core_held within two edges. Each answer therefore waits two cycles before
   // it is acknowledged, and is dropped like a lost access if the reset shows meanwhile.
@@ -184,16 +187,18 @@ module reg_bridge (
   logic [1:0] answer_age;
   logic       issue;
   logic       lost;
+  logic       reset_seen;
 
   assign issue = request_synced & request_armed & ~access_pending & ~acknowledge_level & ~core_held & ~acc_busy
                  & (answer_age == 2'd0);
-  assign lost = access_pending & core_held & (issue_age == 2'd0);
+  assign lost = access_pending & (core_held | reset_seen) & (issue_age == 2'd0);
 
   always_ff @(posedge clk_core) begin
     if (!core_side_clear_n) begin
       acc_req <= 1'b0;
       request_armed <= 1'b0;
       access_pending <= 1'b0;
+      reset_seen <= 1'b0;
       issue_age <= '0;
       answer_age <= '0;
       acknowledge_level <= 1'b0;
@@ -203,6 +208,11 @@ module reg_bridge (
       if (!request_synced) begin
         request_armed <= 1'b1;
       end
+      if (issue) begin
+        reset_seen <= 1'b0;
+      end else if (access_pending && core_held) begin
+        reset_seen <= 1'b1;
+      end
       if (issue) begin
         issue_age <= 2'd3;
       end else if (issue_age != 2'd0) begin
diff --git a/rtl/ssc_channel.sv b/rtl/ssc_channel.sv
index 32a3d20..8c82089 100644
--- a/rtl/ssc_channel.sv
+++ b/rtl/ssc_channel.sv
@@ -110,6 +110,12 @@ module ssc_channel #(
 
   // TIMING LOOP
   logic        lock_clear;
+  logic        frequency_restart;
+  logic        spacing_slip;
+  logic        spacing_late;
+  logic        grid_shift;
+  logic        shift_valid;
+  logic [7:0]  shift_index;
   logic        relock_wait;
   logic        loop_lock;
   logic        grid_valid;
@@ -134,6 +140,9 @@ module ssc_channel #(
     .cfg_slice_thr   (cfg_slice_thr),
     .cfg_lock_thr    (cfg_lock_thr),
     .lock_clear      (lock_clear),
+    .frequency_restart (frequency_restart),
+    .grid_shift      (grid_shift),
+    .spacing_late    (spacing_late),
     .grid_valid      (grid_valid),
     .grid_sample     (grid_sample),
     .grid_time       (grid_time),
@@ -173,6 +182,8 @@ module ssc_channel #(
     .tap_write        (tap_write),
     .tap_index        (tap_index),
     .tap_wdata        (tap_wdata),
+    .shift_valid      (shift_valid),
+    .shift_index      (shift_index),
     .taps             (taps),
     .eq_valid         (eq_valid),
     .eq_sample        (eq_sample),
@@ -257,7 +268,11 @@ module ssc_channel #(
     .rv_addr          (rv_addr),
     .rec_valid        (rec_valid),
     .rec_data         (rec_data),
-    .last_seq         (last_seq)
+    .last_seq         (last_seq),
+    .spacing_slip     (spacing_slip),
+    .spacing_late     (spacing_late),
+    .shift_valid      (shift_valid),
+    .shift_index      (shift_index)
   );
 
   // FRAME BUFFER
@@ -302,7 +317,12 @@ module ssc_channel #(
     .fc_buffer        (fc_buffer),
     .buffer_reused    (buffer_reused),
     .buffer_reused_id (buffer_reused_id),
+    .spacing_slip     (spacing_slip),
     .lock_clear       (lock_clear),
+    .frequency_restart (frequency_restart),
+    .grid_shift       (grid_shift),
+    .shift_valid      (shift_valid),
+    .shift_index      (shift_index),
     .relock_wait      (relock_wait),
     .rv_req           (rv_req),
     .rv_buffer        (rv_buffer),
diff --git a/rtl/timing_loop.sv b/rtl/timing_loop.sv
index 903e8ef..06c597b 100644
--- a/rtl/timing_loop.sv
+++ b/rtl/timing_loop.sv
@@ -14,6 +14,9 @@ module timing_loop (
   input  logic [10:0]        cfg_slice_thr,
   input  logic [12:0]        cfg_lock_thr,
   input  logic               lock_clear,
+  input  logic               frequency_restart,
+  input  logic               grid_shift,
+  input  logic               spacing_late,
   output logic               grid_valid,
   output logic signed [11:0] grid_sample,
   output logic [25:0]        grid_time,        // {n[15:0], mu}
@@ -42,12 +45,13 @@ module timing_loop (
   // PHASE DETECTOR TO LOOP FILTER
   logic               filter_valid;
   logic               filter_update;
+  logic               filter_emit;
   logic signed [13:0] filter_error;
   logic [1:0]         filter_index;
 
   // LOOP FILTER TO NCO
   logic signed [31:0] delayed_integral;
-  logic signed [28:0] delayed_kick;
+  logic signed [30:0] delayed_kick;
 
   nco u_nco (
     .clk              (clk),
@@ -103,6 +107,7 @@ module timing_loop (
     .lock_clear          (lock_clear),
     .filter_valid        (filter_valid),
     .filter_update       (filter_update),
+    .filter_emit         (filter_emit),
     .filter_error        (filter_error),
     .filter_index        (filter_index),
     .grid_valid          (grid_valid),
@@ -121,11 +126,16 @@ module timing_loop (
     .scan_en          (scan_en),
     .filter_valid     (filter_valid),
     .filter_update    (filter_update),
+    .filter_emit      (filter_emit),
     .filter_error     (filter_error),
     .filter_index     (filter_index),
     .cfg_loop_enable  (cfg_loop_enable),
     .cfg_kp           (cfg_kp),
     .cfg_ki           (cfg_ki),
+    .cfg_step         (cfg_step),
+    .frequency_restart (frequency_restart),
+    .grid_shift       (grid_shift),
+    .spacing_late     (spacing_late),
     .read_index       (read_index),
     .delayed_integral (delayed_integral),
     .delayed_kick     (delayed_kick)
