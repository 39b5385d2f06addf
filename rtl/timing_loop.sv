// Timing-recovery loop that resamples the conditioned samples onto the grid.
module timing_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               channel_enable,
  input  logic               scan_en,
  input  logic               cond_valid,
  input  logic signed [11:0] cond_data,
  input  logic               cond_gap,
  input  logic [31:0]        cfg_step,
  input  logic               cfg_loop_enable,
  input  logic [4:0]         cfg_kp,
  input  logic [4:0]         cfg_ki,
  input  logic [10:0]        cfg_slice_thr,
  input  logic [12:0]        cfg_lock_thr,
  input  logic               lock_clear,
  output logic               grid_valid,
  output logic signed [11:0] grid_sample,
  output logic [25:0]        grid_time,        // {n[15:0], mu}
  output logic               grid_gap,
  output logic               grid_lock,
  output logic               lock
);

  // NCO TO INTERPOLATOR
  logic [1:0]  read_index;
  logic        step_valid;
  logic        step_emit;
  logic [9:0]  step_mu;
  logic [15:0] step_index;
  logic        step_gap;

  // INTERPOLATOR TO PHASE DETECTOR
  logic               interpolated_valid;
  logic               interpolated_emit;
  logic signed [11:0] interpolated_sample;
  logic [15:0]        interpolated_index;
  logic [9:0]         interpolated_mu;
  logic               interpolated_gap;

  // PHASE DETECTOR TO LOOP FILTER
  logic               filter_valid;
  logic               filter_update;
  logic signed [13:0] filter_error;
  logic [1:0]         filter_index;

  // LOOP FILTER TO NCO
  logic signed [31:0] delayed_integral;
  logic signed [28:0] delayed_kick;

  nco u_nco (
    .clk              (clk),
    .rst_n            (rst_n),
    .channel_enable   (channel_enable),
    .scan_en          (scan_en),
    .sample_valid     (cond_valid),
    .sample_gap       (cond_gap),
    .cfg_step         (cfg_step),
    .delayed_integral (delayed_integral),
    .delayed_kick     (delayed_kick),
    .read_index       (read_index),
    .step_valid       (step_valid),
    .step_emit        (step_emit),
    .step_mu          (step_mu),
    .step_index       (step_index),
    .step_gap         (step_gap)
  );

  farrow_interpolator u_farrow_interpolator (
    .clk                 (clk),
    .rst_n               (rst_n),
    .channel_enable      (channel_enable),
    .scan_en             (scan_en),
    .sample_valid        (cond_valid),
    .sample_data         (cond_data),
    .step_valid          (step_valid),
    .step_emit           (step_emit),
    .step_mu             (step_mu),
    .step_index          (step_index),
    .step_gap            (step_gap),
    .interpolated_valid  (interpolated_valid),
    .interpolated_emit   (interpolated_emit),
    .interpolated_sample (interpolated_sample),
    .interpolated_index  (interpolated_index),
    .interpolated_mu     (interpolated_mu),
    .interpolated_gap    (interpolated_gap)
  );

  phase_detector u_phase_detector (
    .clk                 (clk),
    .rst_n               (rst_n),
    .channel_enable      (channel_enable),
    .scan_en             (scan_en),
    .interpolated_valid  (interpolated_valid),
    .interpolated_emit   (interpolated_emit),
    .interpolated_sample (interpolated_sample),
    .interpolated_index  (interpolated_index),
    .interpolated_mu     (interpolated_mu),
    .interpolated_gap    (interpolated_gap),
    .cfg_slice_thr       (cfg_slice_thr),
    .cfg_lock_thr        (cfg_lock_thr),
    .lock_clear          (lock_clear),
    .filter_valid        (filter_valid),
    .filter_update       (filter_update),
    .filter_error        (filter_error),
    .filter_index        (filter_index),
    .grid_valid          (grid_valid),
    .grid_sample         (grid_sample),
    .grid_time           (grid_time),
    .grid_gap            (grid_gap),
    .grid_lock           (grid_lock),
    .lock                (lock)
  );

  loop_filter u_loop_filter (
    .clk              (clk),
    .rst_n            (rst_n),
    .channel_enable   (channel_enable),
    .scan_en          (scan_en),
    .filter_valid     (filter_valid),
    .filter_update    (filter_update),
    .filter_error     (filter_error),
    .filter_index     (filter_index),
    .cfg_loop_enable  (cfg_loop_enable),
    .cfg_kp           (cfg_kp),
    .cfg_ki           (cfg_ki),
    .read_index       (read_index),
    .delayed_integral (delayed_integral),
    .delayed_kick     (delayed_kick)
  );

endmodule
