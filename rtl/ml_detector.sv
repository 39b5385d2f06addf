// Four-state Viterbi detector for the PR4 servo signal.
module ml_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        channel_enable,
  input  logic        scan_en,
  input  logic        eq_valid,
  input  logic [15:0] eq_sample,
  input  logic [14:0] cfg_eq_level,
  output logic        det_valid,
  output logic        det_bit,
  output logic [15:0] det_index
);

  localparam int STATES = 4;
  localparam int METRIC_WIDTH = 20;
  localparam logic [METRIC_WIDTH-1:0] METRIC_MAX = '1;

  // CLOCK GATE
  logic datapath_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (channel_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // BRANCH METRICS
  logic signed [16:0] sample_wide;
  logic signed [16:0] level_wide;
  logic signed [16:0] error_plus;                  // z - L
  logic signed [16:0] error_minus;                 // z + L
  logic        [15:0] magnitude_zero;
  logic        [15:0] magnitude_plus;
  logic        [15:0] magnitude_minus;

  assign sample_wide = 17'(signed'(eq_sample));
  assign level_wide = signed'({2'b00, cfg_eq_level});
  assign error_plus = sample_wide - level_wide;
  assign error_minus = sample_wide + level_wide;
  assign magnitude_zero = sample_wide[16] ? 16'(-sample_wide) : sample_wide[15:0];
  assign magnitude_plus = error_plus[16] ? 16'(-error_plus) : error_plus[15:0];
  assign magnitude_minus = error_minus[16] ? 16'(-error_minus) : error_minus[15:0];

  logic        branch_valid;
  logic [15:0] branch_zero;                        // |z|
  logic [15:0] branch_plus;                        // |z - L|
  logic [15:0] branch_minus;                       // |z + L|

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_valid <= 1'b0;
      branch_zero <= '0;
      branch_plus <= '0;
      branch_minus <= '0;
    end else begin
      branch_valid <= eq_valid;
      if (eq_valid) begin
        branch_zero <= magnitude_zero;
        branch_plus <= magnitude_plus;
        branch_minus <= magnitude_minus;
      end
    end
  end

  // ADD, COMPARE, SELECT
  // New state 2*b + p comes from 2*p + q. A tie keeps q = 0. A stripe (b = 1) may only leave state 0,
  // so the other branches into b = 1 carry the largest metric.
  logic [METRIC_WIDTH-1:0] metric [STATES];
  logic [15:0]             survivor [STATES];
  logic [METRIC_WIDTH:0]   sum_zero [STATES];
  logic [METRIC_WIDTH:0]   sum_one [STATES];
  logic [METRIC_WIDTH-1:0] candidate_zero [STATES];
  logic [METRIC_WIDTH-1:0] candidate_one [STATES];
  logic [METRIC_WIDTH-1:0] chosen [STATES];
  logic [STATES-1:0]       take_one;

  always_comb begin
    sum_zero[0] = {1'b0, metric[0]} + (METRIC_WIDTH + 1)'(branch_zero);
    sum_one[0] = {1'b0, metric[1]} + (METRIC_WIDTH + 1)'(branch_minus);
    sum_zero[1] = {1'b0, metric[2]} + (METRIC_WIDTH + 1)'(branch_zero);
    sum_one[1] = {1'b0, metric[3]} + (METRIC_WIDTH + 1)'(branch_minus);
    sum_zero[2] = {1'b0, metric[0]} + (METRIC_WIDTH + 1)'(branch_plus);
    sum_one[2] = {1'b0, METRIC_MAX};
    sum_zero[3] = {1'b0, METRIC_MAX};
    sum_one[3] = {1'b0, METRIC_MAX};
    for (int state = 0; state < STATES; state++) begin
      candidate_zero[state] = sum_zero[state][METRIC_WIDTH] ? METRIC_MAX : sum_zero[state][METRIC_WIDTH-1:0];
      candidate_one[state] = sum_one[state][METRIC_WIDTH] ? METRIC_MAX : sum_one[state][METRIC_WIDTH-1:0];
      take_one[state] = candidate_one[state] < candidate_zero[state];
      chosen[state] = take_one[state] ? candidate_one[state] : candidate_zero[state];
    end
  end

  // NORMALIZATION
  logic [METRIC_WIDTH-1:0] lower_even;
  logic [METRIC_WIDTH-1:0] lower_odd;
  logic [METRIC_WIDTH-1:0] lowest;

  assign lower_even = (chosen[1] < chosen[0]) ? chosen[1] : chosen[0];
  assign lower_odd = (chosen[3] < chosen[2]) ? chosen[3] : chosen[2];
  assign lowest = (lower_odd < lower_even) ? lower_odd : lower_even;

  logic metric_valid;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_valid <= 1'b0;
      for (int state = 0; state < STATES; state++) begin
        metric[state] <= '0;
        survivor[state] <= '0;
      end
    end else begin
      metric_valid <= branch_valid;
      if (branch_valid) begin
        for (int state = 0; state < STATES; state++) begin
          metric[state] <= chosen[state] - lowest;
          if (take_one[state]) begin
            survivor[state] <= {survivor[2 * (state % 2) + 1][14:0], 1'(state / 2)};
          end else begin
            survivor[state] <= {survivor[2 * (state % 2)][14:0], 1'(state / 2)};
          end
        end
      end
    end
  end

  // BEST STATE
  // The lowest numbered state whose normalized metric is 0 gives the decision.
  logic decision;

  always_comb begin
    if (metric[0] == '0) begin
      decision = survivor[0][15];
    end else if (metric[1] == '0) begin
      decision = survivor[1][15];
    end else if (metric[2] == '0) begin
      decision = survivor[2][15];
    end else begin
      decision = survivor[3][15];
    end
  end

  // DECISIONS
  // The index starts one below m - 15 of the first sample.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
      det_bit <= 1'b0;
      det_index <= 16'hFFF0;
    end else begin
      det_valid <= metric_valid;
      if (metric_valid) begin
        det_bit <= decision;
        det_index <= det_index + 16'd1;
      end
    end
  end

endmodule
