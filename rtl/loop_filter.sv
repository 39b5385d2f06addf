// Proportional-integral loop filter of the timing loop.
module loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               channel_enable,
  input  logic               scan_en,
  input  logic               filter_valid,
  input  logic               filter_update,
  input  logic signed [13:0] filter_error,
  input  logic [1:0]         filter_index,
  input  logic               cfg_loop_enable,
  input  logic [4:0]         cfg_kp,
  input  logic [4:0]         cfg_ki,
  input  logic [1:0]         read_index,
  output logic signed [31:0] delayed_integral,
  output logic signed [28:0] delayed_kick
);

  localparam logic signed [46:0] INTEGRAL_MAXIMUM = 47'sd2147483647;
  localparam logic signed [46:0] INTEGRAL_MINIMUM = -47'sd2147483648;
  localparam logic signed [44:0] KICK_MAXIMUM = 45'sd134217728;
  localparam logic signed [44:0] KICK_MINIMUM = -45'sd134217728;

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (channel_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // RESULT RING
  // Entry i holds I and K after the latest sample n with n mod 4 = i. The NCO
  // reads entry n mod 4 as sample n arrives, before sample n writes it. This
  // relies on samples being at least two cycles apart, as the FIFO delivers
  // them: sample n-4 then arrived 8 or more cycles earlier, and its entry is
  // written 5 cycles after its NCO step. No other stage needs the spacing.
  logic signed [31:0] ring_integral [4];
  logic signed [28:0] ring_kick [4];

  assign delayed_integral = ring_integral[read_index];
  assign delayed_kick = ring_kick[read_index];

  // INTEGRAL PATH
  logic signed [31:0] previous_integral;  // I[n-1]
  logic signed [45:0] error_wide;
  logic signed [45:0] integral_step;
  logic signed [46:0] integral_sum;
  logic signed [31:0] integral_limited;

  assign previous_integral = ring_integral[filter_index - 2'd1];
  assign error_wide = filter_error;
  assign integral_step = error_wide <<< cfg_ki;
  assign integral_sum = previous_integral + integral_step;

  always_comb begin
    if (integral_sum > INTEGRAL_MAXIMUM) begin
      integral_limited = 32'sh7FFF_FFFF;
    end else if (integral_sum < INTEGRAL_MINIMUM) begin
      integral_limited = 32'sh8000_0000;
    end else begin
      integral_limited = integral_sum[31:0];
    end
  end

  // PROPORTIONAL PATH
  logic signed [44:0] kick_step;
  logic signed [28:0] kick_limited;

  assign kick_step = $signed(error_wide[44:0]) <<< cfg_kp;

  always_comb begin
    if (kick_step > KICK_MAXIMUM) begin
      kick_limited = 29'sd134217728;
    end else if (kick_step < KICK_MINIMUM) begin
      kick_limited = -29'sd134217728;
    end else begin
      kick_limited = kick_step[28:0];
    end
  end

  // FILTER UPDATE
  logic signed [31:0] integral_next;
  logic signed [28:0] kick_next;

  always_comb begin
    if (!cfg_loop_enable) begin
      integral_next = 32'sd0;
      kick_next = 29'sd0;
    end else if (filter_update) begin
      integral_next = integral_limited;
      kick_next = kick_limited;
    end else begin
      integral_next = previous_integral;
      kick_next = 29'sd0;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        ring_integral[i] <= 32'sd0;
        ring_kick[i] <= 29'sd0;
      end
    end else if (filter_valid) begin
      ring_integral[filter_index] <= integral_next;
      ring_kick[filter_index] <= kick_next;
    end
  end

endmodule
