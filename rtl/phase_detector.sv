// Slicer, timing error and lock detector of the timing loop.
module phase_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               channel_enable,
  input  logic               scan_en,
  input  logic               interpolated_valid,
  input  logic               interpolated_emit,
  input  logic signed [11:0] interpolated_sample,
  input  logic [15:0]        interpolated_index,
  input  logic [9:0]         interpolated_mu,
  input  logic               interpolated_gap,
  input  logic [10:0]        cfg_slice_thr,
  input  logic [12:0]        cfg_lock_thr,
  input  logic               lock_clear,
  output logic               filter_valid,         // one strobe per input sample
  output logic               filter_update,        // grid sample with a valid error
  output logic signed [13:0] filter_error,
  output logic [1:0]         filter_index,         // n mod 4
  output logic               grid_valid,
  output logic signed [11:0] grid_sample,
  output logic [25:0]        grid_time,
  output logic               grid_gap,
  output logic               grid_lock,
  output logic               lock
);

  localparam logic [5:0] SCORE_MAXIMUM = 6'd63;
  localparam logic [5:0] SCORE_LOCK = 6'd48;
  localparam logic [5:0] SCORE_UNLOCK = 6'd16;

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (channel_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // SLICER
  logic signed [12:0] threshold;
  logic               slice_positive;
  logic               slice_negative;
  assign threshold = $signed({2'b00, cfg_slice_thr});
  assign slice_positive = (interpolated_sample >= threshold);
  assign slice_negative = !slice_positive && (interpolated_sample <= -threshold);

  // MUELLER-MUELLER ERROR
  logic signed [11:0] previous_sample;
  logic               previous_positive;
  logic               previous_negative;
  logic signed [12:0] previous_term;
  logic signed [12:0] current_term;
  logic signed [13:0] error;
  logic               error_usable;

  always_comb begin
    if (slice_positive) begin
      previous_term = previous_sample;
    end else if (slice_negative) begin
      previous_term = -previous_sample;
    end else begin
      previous_term = 13'sd0;
    end
  end

  always_comb begin
    if (previous_positive) begin
      current_term = interpolated_sample;
    end else if (previous_negative) begin
      current_term = -interpolated_sample;
    end else begin
      current_term = 13'sd0;
    end
  end

  assign error = current_term - previous_term;
  assign error_usable = slice_positive || slice_negative || previous_positive || previous_negative;

  // PREVIOUS GRID SAMPLE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_sample <= 12'sd0;
      previous_positive <= 1'b0;
      previous_negative <= 1'b0;
    end else if (interpolated_valid && interpolated_emit) begin
      previous_sample <= interpolated_sample;
      previous_positive <= slice_positive;
      previous_negative <= slice_negative;
    end
  end

  // ERROR STAGE
  logic               check_valid;
  logic               check_emit;
  logic signed [11:0] check_sample;
  logic [25:0]        check_time;
  logic               check_gap;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_valid <= 1'b0;
      filter_update <= 1'b0;
      filter_error <= 14'sd0;
      filter_index <= 2'd0;
      check_valid <= 1'b0;
      check_emit <= 1'b0;
      check_sample <= 12'sd0;
      check_time <= 26'd0;
      check_gap <= 1'b0;
    end else begin
      filter_valid <= interpolated_valid;
      filter_update <= interpolated_valid && interpolated_emit && error_usable;
      filter_error <= error;
      filter_index <= interpolated_index[1:0];
      check_valid <= interpolated_valid;
      check_emit <= interpolated_emit;
      check_sample <= interpolated_sample;
      check_time <= {interpolated_index, interpolated_mu};
      check_gap <= interpolated_gap;
    end
  end

  // LOCK SCORE
  logic [12:0] error_magnitude;
  logic        error_small;
  logic [5:0]  score;
  logic [5:0]  score_base;
  logic [5:0]  score_next;
  logic        lock_next;

  assign error_magnitude = filter_error[13] ? 13'(-filter_error) : 13'(filter_error);
  assign error_small = (error_magnitude < cfg_lock_thr);

  assign score_base = lock_clear ? 6'd0 : score;

  always_comb begin
    if (!filter_update) begin
      score_next = score_base;
    end else if (error_small) begin
      score_next = (score_base == SCORE_MAXIMUM) ? score_base : score_base + 6'd1;
    end else begin
      score_next = (score_base < 6'd4) ? 6'd0 : score_base - 6'd4;
    end
  end

  always_comb begin
    if (score_next >= SCORE_LOCK) begin
      lock_next = 1'b1;
    end else if (score_next < SCORE_UNLOCK) begin
      lock_next = 1'b0;
    end else begin
      lock_next = lock;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      score <= 6'd0;
      lock <= 1'b0;
    end else if (check_valid || lock_clear) begin
      score <= score_next;
      lock <= lock_next;
    end
  end

  // GRID OUTPUT
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_valid <= 1'b0;
      grid_sample <= 12'sd0;
      grid_time <= 26'd0;
      grid_gap <= 1'b0;
      grid_lock <= 1'b0;
    end else begin
      grid_valid <= check_valid && check_emit;
      if (check_valid && check_emit) begin
        grid_sample <= check_sample;
        grid_time <= check_time;
        grid_gap <= check_gap;
        grid_lock <= lock_next;
      end
    end
  end

endmodule
