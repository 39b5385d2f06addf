// Phase accumulator of the timing loop.
module nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               channel_enable,
  input  logic               scan_en,
  input  logic               sample_valid,
  input  logic               sample_gap,
  input  logic [31:0]        cfg_step,          // unsigned, 29 fractional bits
  input  logic signed [31:0] delayed_integral,  // I[n-4]
  input  logic signed [28:0] delayed_kick,      // K[n-4]
  output logic [1:0]         read_index,        // n mod 4 of the arriving sample
  output logic               step_valid,
  output logic               step_emit,
  output logic [9:0]         step_mu,
  output logic [15:0]        step_index,
  output logic               step_gap
);

  localparam logic signed [33:0] ONE_SAMPLE = 34'sd536870912;
  localparam logic signed [33:0] STEP_MAXIMUM = 34'sd2147483647;
  localparam logic signed [33:0] PHASE_MAXIMUM = 34'sd4294967295;

  logic        gated_clk;
  logic [31:0] phase;
  logic [15:0] sample_count;
  logic        gap_pending;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (channel_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // EMIT AND FRACTION
  logic emit;
  assign emit = (phase[31:29] == 3'b000);
  assign read_index = sample_count[1:0];

  // STEP LIMIT
  logic signed [33:0] step_sum;
  logic signed [33:0] step_limited;
  assign step_sum = $signed({2'b00, cfg_step}) + delayed_integral;
  always_comb begin
    if (step_sum < ONE_SAMPLE) begin
      step_limited = ONE_SAMPLE;
    end else if (step_sum > STEP_MAXIMUM) begin
      step_limited = STEP_MAXIMUM;
    end else begin
      step_limited = step_sum;
    end
  end

  // PHASE UPDATE
  logic signed [33:0] step_taken;
  logic signed [33:0] phase_sum;
  logic [31:0]        phase_next;
  assign step_taken = emit ? step_limited : 34'sd0;
  assign phase_sum = $signed({2'b00, phase}) - ONE_SAMPLE + step_taken + delayed_kick;
  always_comb begin
    if (phase_sum < 34'sd0) begin
      phase_next = 32'd0;
    end else if (phase_sum > PHASE_MAXIMUM) begin
      phase_next = 32'hFFFF_FFFF;
    end else begin
      phase_next = phase_sum[31:0];
    end
  end

  // PHASE AND COUNT
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 32'd0;
      sample_count <= 16'd0;
      gap_pending <= 1'b0;
    end else if (sample_valid) begin
      phase <= phase_next;
      sample_count <= sample_count + 16'd1;
      gap_pending <= !emit && (gap_pending || sample_gap);
    end
  end

  // STEP RECORD
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_emit <= 1'b0;
      step_mu <= 10'd0;
      step_index <= 16'd0;
      step_gap <= 1'b0;
    end else begin
      step_valid <= sample_valid;
      if (sample_valid) begin
        step_emit <= emit;
        step_mu <= phase[28:19];
        step_index <= sample_count;
        step_gap <= gap_pending || sample_gap;
      end
    end
  end

endmodule
