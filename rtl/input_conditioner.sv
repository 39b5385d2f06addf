// Offset removal, gain and saturation of the ADC samples.
module input_conditioner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        channel_enable,
  input  logic        scan_en,
  input  logic        smp_valid,
  input  logic [9:0]  smp_data,
  input  logic        smp_gap,
  input  logic        cfg_dc_mode,
  input  logic [11:0] cfg_offset,
  input  logic [7:0]  cfg_gain,
  input  logic [3:0]  cfg_dc_shift,
  output logic        cond_valid,
  output logic [11:0] cond_data,
  output logic        cond_gap
);

  // CLOCK GATE
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (channel_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // VALID PIPELINE
  // The strobes run on the free clock and drop with the channel enable, so a strobe that was
  // in flight when the gate closed is not replayed when the channel comes back.
  logic level_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
      cond_valid <= 1'b0;
    end else begin
      level_valid <= smp_valid & channel_enable;
      cond_valid <= level_valid & channel_enable;
    end
  end

  // OFFSET REMOVAL
  logic signed [21:0] dc_estimate;   // 10 fractional bits
  logic signed [9:0]  sample;
  logic signed [11:0] offset;
  logic signed [12:0] difference;
  logic signed [9:0]  level;

  assign sample = smp_data;
  assign offset = cfg_dc_mode ? cfg_offset : dc_estimate[21:10];
  assign difference = {{3{sample[9]}}, sample} - {offset[11], offset};

  always_comb begin
    if (difference > 13'sd511) begin
      level = 10'sd511;
    end else if (difference < -13'sd512) begin
      level = -10'sd512;
    end else begin
      level = difference[9:0];
    end
  end

  // DC TRACKER
  // The estimate moves toward the sample and never leaves the range of a shifted sample, so
  // the error and the sum fit in the 22 bits of the estimate without wrapping.
  logic signed [21:0] tracker_error;
  logic signed [21:0] tracker_step;

  assign tracker_error = {{2{sample[9]}}, sample, 10'd0} - dc_estimate;
  assign tracker_step = tracker_error >>> cfg_dc_shift;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      dc_estimate <= '0;
    end else if (smp_valid && (cfg_dc_shift != 4'd0)) begin
      dc_estimate <= dc_estimate + tracker_step;
    end
  end

  // LEVEL REGISTER
  logic [9:0] level_data;
  logic       level_gap;
  logic [7:0] level_gain;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      level_data <= '0;
      level_gap <= 1'b0;
      level_gain <= '0;
    end else if (smp_valid) begin
      level_data <= level;
      level_gap <= smp_gap;
      level_gain <= cfg_gain;
    end
  end

  // GAIN AND SATURATION
  logic signed [9:0]  level_signed;
  logic signed [8:0]  gain_signed;
  logic signed [18:0] product;
  logic signed [18:0] scaled;
  logic signed [11:0] gained;

  assign level_signed = level_data;
  assign gain_signed = {1'b0, level_gain};
  assign product = level_signed * gain_signed;
  assign scaled = product >>> 5;

  always_comb begin
    if (scaled > 19'sd2047) begin
      gained = 12'sd2047;
    end else if (scaled < -19'sd2048) begin
      gained = -12'sd2048;
    end else begin
      gained = scaled[11:0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cond_data <= '0;
      cond_gap <= 1'b0;
    end else if (level_valid) begin
      cond_data <= gained;
      cond_gap <= level_gap;
    end
  end

endmodule
