diff --git a/rtl/lms_equalizer.sv b/rtl/lms_equalizer.sv
index dba6f94..480e6fa 100644
--- a/rtl/lms_equalizer.sv
+++ b/rtl/lms_equalizer.sv
@@ -11,6 +11,7 @@ module lms_equalizer #(
   input  logic [25:0]           grid_time,         // {n[15:0], mu[9:0]}
   input  logic                  grid_gap,
   input  logic                  grid_lock,
+  input  logic                  grid_escape,
   input  logic                  cfg_adapt_enable,
   input  logic [14:0]           cfg_eq_level,
   input  logic [4:0]            cfg_mu_shift,
@@ -66,6 +67,7 @@ module lms_equalizer #(
   logic [25:0]        history_time;
   logic               history_gap;
   logic               history_lock;
+  logic               history_escape;
   logic               history_filled;
 
   always_ff @(posedge gated_clk or negedge rst_n) begin
@@ -76,6 +78,7 @@ module lms_equalizer #(
       history_time <= '0;
       history_gap <= 1'b0;
       history_lock <= 1'b0;
+      history_escape <= 1'b0;
       history_filled <= 1'b0;
     end else if (grid_valid) begin
       history[0] <= grid_sample;
@@ -85,6 +88,7 @@ module lms_equalizer #(
       history_time <= grid_time;
       history_gap <= grid_gap;
       history_lock <= grid_lock;
+      history_escape <= grid_escape;
       history_filled <= 1'b1;
     end
   end
@@ -94,6 +98,7 @@ module lms_equalizer #(
   logic [25:0]                     product_time;
   logic                            product_gap;
   logic                            product_lock;
+  logic                            product_escape;
   logic                            product_filled;
 
   always_ff @(posedge gated_clk or negedge rst_n) begin
@@ -104,6 +109,7 @@ module lms_equalizer #(
       product_time <= '0;
       product_gap <= 1'b0;
       product_lock <= 1'b0;
+      product_escape <= 1'b0;
       product_filled <= 1'b0;
     end else if (grid_valid) begin
       for (int i = 0; i < EQ_TAPS; i++) begin
@@ -112,6 +118,7 @@ module lms_equalizer #(
       product_time <= history_time;
       product_gap <= history_gap;
       product_lock <= history_lock;
+      product_escape <= history_escape;
       product_filled <= history_filled;
     end
   end
@@ -122,6 +129,7 @@ module lms_equalizer #(
   logic [25:0]                  sum_time;
   logic                         sum_gap;
   logic                         sum_lock;
+  logic                         sum_escape;
   logic                         sum_filled;
 
   always_comb begin
@@ -137,12 +145,14 @@ module lms_equalizer #(
       sum_time <= '0;
       sum_gap <= 1'b0;
       sum_lock <= 1'b0;
+      sum_escape <= 1'b0;
       sum_filled <= 1'b0;
     end else if (grid_valid) begin
       sum_scaled <= product_total[SUM_WIDTH-1:12];
       sum_time <= product_time;
       sum_gap <= product_gap;
       sum_lock <= product_lock;
+      sum_escape <= product_escape;
       sum_filled <= product_filled;
     end
   end
@@ -228,14 +238,15 @@ module lms_equalizer #(
   // ADAPTATION HOLD
   // Isolated stripes never give two nonzero decisions in a row. A pair shows a stripe sampled between
   // its lobes, whose decisions are wrong, and updates on them drive the taps to a wrong solution that
-  // they do not leave. Such a pair, a gap or a clear lock holds the taps for the next 255 samples.
+  // they do not leave. Such a pair, a gap, a clear lock or a loop error taken at a half-sample crossing
+  // holds the taps for the next 255 samples.
   logic       decision_nonzero;
   logic       previous_nonzero;
   logic       adapt_fault;
   logic [7:0] adapt_hold;
 
   assign decision_nonzero = (equalized > half_level) || (equalized < -half_level);
-  assign adapt_fault = sum_gap || !sum_lock || (decision_nonzero && previous_nonzero);
+  assign adapt_fault = sum_gap || !sum_lock || sum_escape || (decision_nonzero && previous_nonzero);
 
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/rtl/phase_detector.sv b/rtl/phase_detector.sv
index 074a765..138fba8 100644
--- a/rtl/phase_detector.sv
+++ b/rtl/phase_detector.sv
@@ -22,6 +22,7 @@ module phase_detector (
   output logic [25:0]        grid_time,
   output logic               grid_gap,
   output logic               grid_lock,
+  output logic               grid_escape,          // error taken at a half-sample crossing
   output logic               lock
 );
 
@@ -52,6 +53,7 @@ module phase_detector (
   logic               previous_negative;
   logic signed [12:0] previous_term;
   logic signed [12:0] current_term;
+  logic signed [13:0] mueller_error;
   logic signed [13:0] error;
   logic               error_usable;
 
@@ -75,7 +77,26 @@ module phase_detector (
     end
   end
 
-  assign error = current_term - previous_term;
+  assign mueller_error = current_term - previous_term;
+
+  // HALF-SAMPLE ESCAPE
+  // Opposite decisions in a row of about equal size put a zero crossing near half a grid sample from
+  // both samples, a point where the Mueller-Mueller error is stable too. The error then moves the
+  // smaller sample onto the crossing, by that sample's size, so the loop leaves for its usual point.
+  logic [11:0]        current_magnitude;
+  logic [11:0]        previous_magnitude;
+  logic               opposite;
+  logic               balanced;
+  logic signed [13:0] escape_error;
+
+  assign current_magnitude = interpolated_sample[11] ? 12'(-interpolated_sample) : 12'(interpolated_sample);
+  assign previous_magnitude = previous_sample[11] ? 12'(-previous_sample) : 12'(previous_sample);
+  assign opposite = (slice_positive && previous_negative) || (slice_negative && previous_positive);
+  assign balanced = ({current_magnitude, 1'b0} >= {1'b0, previous_magnitude})
+                    && ({previous_magnitude, 1'b0} >= {1'b0, current_magnitude});
+  assign escape_error = (current_magnitude >= previous_magnitude) ? $signed({2'b00, previous_magnitude})
+                                                                  : -$signed({2'b00, current_magnitude});
+  assign error = (opposite && balanced) ? escape_error : mueller_error;
   assign error_usable = slice_positive || slice_negative || previous_positive || previous_negative;
 
   // PREVIOUS GRID SAMPLE
@@ -97,6 +118,7 @@ module phase_detector (
   logic signed [11:0] check_sample;
   logic [25:0]        check_time;
   logic               check_gap;
+  logic               check_escape;
 
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -109,6 +131,7 @@ module phase_detector (
       check_sample <= 12'sd0;
       check_time <= 26'd0;
       check_gap <= 1'b0;
+      check_escape <= 1'b0;
     end else begin
       filter_valid <= interpolated_valid;
       filter_update <= interpolated_valid && interpolated_emit && error_usable;
@@ -119,6 +142,7 @@ module phase_detector (
       check_sample <= interpolated_sample;
       check_time <= {interpolated_index, interpolated_mu};
       check_gap <= interpolated_gap;
+      check_escape <= opposite && balanced;
     end
   end
 
@@ -173,6 +197,7 @@ module phase_detector (
       grid_time <= 26'd0;
       grid_gap <= 1'b0;
       grid_lock <= 1'b0;
+      grid_escape <= 1'b0;
     end else begin
       grid_valid <= check_valid && check_emit;
       if (check_valid && check_emit) begin
@@ -180,6 +205,7 @@ module phase_detector (
         grid_time <= check_time;
         grid_gap <= check_gap;
         grid_lock <= lock_next;
+        grid_escape <= check_escape;
       end
     end
   end
diff --git a/rtl/reg_bridge.sv b/rtl/reg_bridge.sv
index 9b5b915..3cec6bf 100644
--- a/rtl/reg_bridge.sv
+++ b/rtl/reg_bridge.sv
@@ -91,10 +91,15 @@ module reg_bridge (
   end
 
   // PORT OUTPUTS
+  // After a pulse shorter than a clk_reg period, reg_rst_n releases one edge before reg_clear_n clears
+  // the flops behind answer, which can still hold an answer from before the reset. While reg_clear_n is
+  // low, reg_ack is held low and reg_rdata is not loaded, because a reg_ack set then would never fall.
   always_ff @(posedge clk_reg or negedge reg_rst_n) begin
     if (!reg_rst_n) begin
       reg_ack <= 1'b0;
       reg_rdata <= '0;
+    end else if (!reg_clear_n) begin
+      reg_ack <= 1'b0;
     end else if (release_request) begin
       reg_ack <= 1'b0;
     end else if (answer) begin
diff --git a/rtl/ssc_channel.sv b/rtl/ssc_channel.sv
index ee0f06d..32a3d20 100644
--- a/rtl/ssc_channel.sv
+++ b/rtl/ssc_channel.sv
@@ -117,6 +117,7 @@ module ssc_channel #(
   logic [25:0] grid_time;
   logic        grid_gap;
   logic        grid_lock;
+  logic        grid_escape;
 
   timing_loop u_timing_loop (
     .clk             (clk_core),
@@ -138,6 +139,7 @@ module ssc_channel #(
     .grid_time       (grid_time),
     .grid_gap        (grid_gap),
     .grid_lock       (grid_lock),
+    .grid_escape     (grid_escape),
     .lock            (loop_lock)
   );
 
@@ -164,6 +166,7 @@ module ssc_channel #(
     .grid_time        (grid_time),
     .grid_gap         (grid_gap),
     .grid_lock        (grid_lock),
+    .grid_escape      (grid_escape),
     .cfg_adapt_enable (cfg_adapt_enable),
     .cfg_eq_level     (cfg_eq_level),
     .cfg_mu_shift     (cfg_mu_shift),
diff --git a/rtl/timing_loop.sv b/rtl/timing_loop.sv
index dc2e6b2..903e8ef 100644
--- a/rtl/timing_loop.sv
+++ b/rtl/timing_loop.sv
@@ -19,6 +19,7 @@ module timing_loop (
   output logic [25:0]        grid_time,        // {n[15:0], mu}
   output logic               grid_gap,
   output logic               grid_lock,
+  output logic               grid_escape,
   output logic               lock
 );
 
@@ -109,6 +110,7 @@ module timing_loop (
     .grid_time           (grid_time),
     .grid_gap            (grid_gap),
     .grid_lock           (grid_lock),
+    .grid_escape         (grid_escape),
     .lock                (lock)
   );
 
