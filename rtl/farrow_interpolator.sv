// Cubic Farrow interpolator of the timing loop.
module farrow_interpolator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               channel_enable,
  input  logic               scan_en,
  input  logic               sample_valid,
  input  logic signed [11:0] sample_data,
  input  logic               step_valid,
  input  logic               step_emit,
  input  logic [9:0]         step_mu,
  input  logic [15:0]        step_index,
  input  logic               step_gap,
  output logic               interpolated_valid,
  output logic               interpolated_emit,
  output logic signed [11:0] interpolated_sample,
  output logic [15:0]        interpolated_index,
  output logic [9:0]         interpolated_mu,
  output logic               interpolated_gap
);

  localparam logic signed [16:0] SAMPLE_MAXIMUM = 17'sd2047;
  localparam logic signed [16:0] SAMPLE_MINIMUM = -17'sd2048;

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (channel_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // WINDOW
  logic signed [11:0] history [3];  // g[n-1], g[n-2], g[n-3]
  logic signed [11:0] x0;
  logic signed [11:0] x1;
  logic signed [11:0] x2;
  logic signed [11:0] x3;
  assign x0 = history[2];
  assign x1 = history[1];
  assign x2 = history[0];
  assign x3 = sample_data;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      history[0] <= 12'sd0;
      history[1] <= 12'sd0;
      history[2] <= 12'sd0;
    end else if (sample_valid) begin
      history[0] <= x3;
      history[1] <= x2;
      history[2] <= x1;
    end
  end

  // BASIS SUMS
  logic signed [14:0] basis3;
  logic signed [15:0] basis2;
  logic signed [12:0] basis1;
  logic signed [12:0] basis0;
  assign basis3 = (x1 - x2) * 3'sd3 - x0 + x3;
  assign basis2 = x0 * 3'sd2 - x1 * 4'sd5 + x2 * 4'sd4 - x3;
  assign basis1 = x2 - x0;
  assign basis0 = x1 * 3'sd2;

  logic signed [14:0] coefficient3;
  logic signed [15:0] coefficient2;
  logic signed [12:0] coefficient1;
  logic signed [12:0] coefficient0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient3 <= 15'sd0;
      coefficient2 <= 16'sd0;
      coefficient1 <= 13'sd0;
      coefficient0 <= 13'sd0;
    end else if (sample_valid) begin
      coefficient3 <= basis3;
      coefficient2 <= basis2;
      coefficient1 <= basis1;
      coefficient0 <= basis0;
    end
  end

  // HORNER STEP 1
  // Each addend enters at weight 2^10 so that it joins the product's adder
  // tree. Its low ten bits are zero, so the floor shift gives the same result.
  logic signed [10:0] mu_operand1;
  logic signed [26:0] horner1_sum;
  logic signed [16:0] horner1_next;
  assign mu_operand1 = $signed({1'b0, step_mu});
  assign horner1_sum = coefficient3 * mu_operand1 + $signed({coefficient2[15], coefficient2, 10'd0});
  assign horner1_next = 17'(horner1_sum >>> 10);

  logic signed [16:0] horner1;
  logic signed [12:0] stage2_coefficient1;
  logic signed [12:0] stage2_coefficient0;
  logic [9:0]         stage2_mu;
  logic               stage2_valid;
  logic               stage2_emit;
  logic [15:0]        stage2_index;
  logic               stage2_gap;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      horner1 <= 17'sd0;
      stage2_coefficient1 <= 13'sd0;
      stage2_coefficient0 <= 13'sd0;
      stage2_mu <= 10'd0;
      stage2_valid <= 1'b0;
      stage2_emit <= 1'b0;
      stage2_index <= 16'd0;
      stage2_gap <= 1'b0;
    end else begin
      horner1 <= horner1_next;
      stage2_coefficient1 <= coefficient1;
      stage2_coefficient0 <= coefficient0;
      stage2_mu <= step_mu;
      stage2_valid <= step_valid;
      stage2_emit <= step_emit;
      stage2_index <= step_index;
      stage2_gap <= step_gap;
    end
  end

  // HORNER STEP 2
  logic signed [10:0] mu_operand2;
  logic signed [26:0] horner2_sum;
  logic signed [16:0] horner2_next;
  assign mu_operand2 = $signed({1'b0, stage2_mu});
  assign horner2_sum = horner1 * mu_operand2 + $signed({{4{stage2_coefficient1[12]}}, stage2_coefficient1, 10'd0});
  assign horner2_next = 17'(horner2_sum >>> 10);

  logic signed [16:0] horner2;
  logic signed [12:0] stage3_coefficient0;
  logic [9:0]         stage3_mu;
  logic               stage3_valid;
  logic               stage3_emit;
  logic [15:0]        stage3_index;
  logic               stage3_gap;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      horner2 <= 17'sd0;
      stage3_coefficient0 <= 13'sd0;
      stage3_mu <= 10'd0;
      stage3_valid <= 1'b0;
      stage3_emit <= 1'b0;
      stage3_index <= 16'd0;
      stage3_gap <= 1'b0;
    end else begin
      horner2 <= horner2_next;
      stage3_coefficient0 <= stage2_coefficient0;
      stage3_mu <= stage2_mu;
      stage3_valid <= stage2_valid;
      stage3_emit <= stage2_emit;
      stage3_index <= stage2_index;
      stage3_gap <= stage2_gap;
    end
  end

  // HORNER STEP 3
  logic signed [10:0] mu_operand3;
  logic signed [26:0] horner3_sum;
  logic signed [16:0] horner3;
  logic signed [16:0] half;
  assign mu_operand3 = $signed({1'b0, stage3_mu});
  assign horner3_sum = horner2 * mu_operand3 + $signed({{4{stage3_coefficient0[12]}}, stage3_coefficient0, 10'd0});
  assign horner3 = 17'(horner3_sum >>> 10);
  assign half = horner3 >>> 1;

  // OUTPUT SATURATION
  logic signed [11:0] interpolated;
  always_comb begin
    if (half > SAMPLE_MAXIMUM) begin
      interpolated = 12'sd2047;
    end else if (half < SAMPLE_MINIMUM) begin
      interpolated = -12'sd2048;
    end else begin
      interpolated = half[11:0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      interpolated_valid <= 1'b0;
      interpolated_emit <= 1'b0;
      interpolated_sample <= 12'sd0;
      interpolated_index <= 16'd0;
      interpolated_mu <= 10'd0;
      interpolated_gap <= 1'b0;
    end else begin
      interpolated_valid <= stage3_valid;
      interpolated_emit <= stage3_emit;
      interpolated_sample <= interpolated;
      interpolated_index <= stage3_index;
      interpolated_mu <= stage3_mu;
      interpolated_gap <= stage3_gap;
    end
  end

endmodule
