// Adaptive FIR equalizer of the grid samples, with decision-directed LMS tap updates.
module lms_equalizer #(
  parameter int EQ_TAPS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  channel_enable,
  input  logic                  scan_en,
  input  logic                  grid_valid,
  input  logic signed [11:0]    grid_sample,
  input  logic [25:0]           grid_time,         // {n[15:0], mu[9:0]}
  input  logic                  grid_gap,
  input  logic                  grid_lock,
  input  logic                  cfg_adapt_enable,
  input  logic [14:0]           cfg_eq_level,
  input  logic [4:0]            cfg_mu_shift,
  input  logic                  tap_write,
  input  logic [3:0]            tap_index,
  input  logic signed [15:0]    tap_wdata,
  output logic [EQ_TAPS*16-1:0] taps,              // tap i in bits 16*i +: 16
  output logic                  eq_valid,
  output logic signed [15:0]    eq_sample,
  output logic [25:0]           eq_time,
  output logic                  eq_gap,
  output logic                  eq_lock,
  output logic [15:0]           eq_index
);

  localparam int CENTER_TAP = (EQ_TAPS - 1) / 2;
  localparam int HISTORY_LENGTH = EQ_TAPS + 3;
  localparam int PRODUCT_WIDTH = 28;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + 3;      // up to 15 products of at most 2^26
  localparam logic signed [15:0] UNITY_TAP = 16'sd4096;
  localparam logic signed [15:0] WORD_MAXIMUM = 16'sh7FFF;
  localparam logic signed [15:0] WORD_MINIMUM = 16'sh8000;
  localparam logic signed [17:0] STEP_MAXIMUM = 18'sh1FFFF;
  localparam logic signed [17:0] STEP_MINIMUM = 18'sh20000;
  localparam logic [7:0]         ADAPT_HOLD = 8'd255;

  logic                            gated_clk;
  logic                            tap_clk;
  logic signed [15:0]              tap [EQ_TAPS];
  logic                            tap_update;
  logic                            tap_clock_enable;

  // CLOCK GATES
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (channel_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // A tap write passes while the channel is disabled, so firmware can load taps before enabling it.
  assign tap_clock_enable = (channel_enable && tap_update) || tap_write;

  clock_gate u_tap_clock_gate (
    .clk         (clk),
    .enable      (tap_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  // SAMPLE HISTORY
  logic signed [11:0] history [HISTORY_LENGTH];    // history[j] is y[k-j] after strobe k
  logic [25:0]        history_time;
  logic               history_gap;
  logic               history_lock;
  logic               history_filled;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < HISTORY_LENGTH; j++) begin
        history[j] <= '0;
      end
      history_time <= '0;
      history_gap <= 1'b0;
      history_lock <= 1'b0;
      history_filled <= 1'b0;
    end else if (grid_valid) begin
      history[0] <= grid_sample;
      for (int j = 1; j < HISTORY_LENGTH; j++) begin
        history[j] <= history[j - 1];
      end
      history_time <= grid_time;
      history_gap <= grid_gap;
      history_lock <= grid_lock;
      history_filled <= 1'b1;
    end
  end

  // FIR PRODUCTS
  logic signed [PRODUCT_WIDTH-1:0] product [EQ_TAPS];
  logic [25:0]                     product_time;
  logic                            product_gap;
  logic                            product_lock;
  logic                            product_filled;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < EQ_TAPS; i++) begin
        product[i] <= '0;
      end
      product_time <= '0;
      product_gap <= 1'b0;
      product_lock <= 1'b0;
      product_filled <= 1'b0;
    end else if (grid_valid) begin
      for (int i = 0; i < EQ_TAPS; i++) begin
        product[i] <= tap[i] * history[i];
      end
      product_time <= history_time;
      product_gap <= history_gap;
      product_lock <= history_lock;
      product_filled <= history_filled;
    end
  end

  // PRODUCT SUM
  logic signed [SUM_WIDTH-1:0]  product_total;
  logic signed [SUM_WIDTH-13:0] sum_scaled;        // the sum >>> 12
  logic [25:0]                  sum_time;
  logic                         sum_gap;
  logic                         sum_lock;
  logic                         sum_filled;

  always_comb begin
    product_total = '0;
    for (int i = 0; i < EQ_TAPS; i++) begin
      product_total = product_total + product[i];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_scaled <= '0;
      sum_time <= '0;
      sum_gap <= 1'b0;
      sum_lock <= 1'b0;
      sum_filled <= 1'b0;
    end else if (grid_valid) begin
      sum_scaled <= product_total[SUM_WIDTH-1:12];
      sum_time <= product_time;
      sum_gap <= product_gap;
      sum_lock <= product_lock;
      sum_filled <= product_filled;
    end
  end

  // OUTPUT SATURATION
  logic signed [15:0] equalized;

  always_comb begin
    if (sum_scaled > WORD_MAXIMUM) begin
      equalized = WORD_MAXIMUM;
    end else if (sum_scaled < WORD_MINIMUM) begin
      equalized = WORD_MINIMUM;
    end else begin
      equalized = sum_scaled[15:0];
    end
  end

  // SLICER AND ERROR
  logic signed [15:0] level;
  logic signed [15:0] half_level;
  logic signed [15:0] decision;
  logic signed [16:0] difference;
  logic signed [15:0] error_next;
  logic signed [15:0] error;

  assign level = {1'b0, cfg_eq_level};
  assign half_level = {2'b00, cfg_eq_level[14:1]};

  always_comb begin
    if (equalized > half_level) begin
      decision = level;
    end else if (equalized < -half_level) begin
      decision = -level;
    end else begin
      decision = '0;
    end
  end

  assign difference = decision - equalized;

  always_comb begin
    if (difference > WORD_MAXIMUM) begin
      error_next = WORD_MAXIMUM;
    end else if (difference < WORD_MINIMUM) begin
      error_next = WORD_MINIMUM;
    end else begin
      error_next = difference[15:0];
    end
  end

  // OUTPUT AND ERROR REGISTERS
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_sample <= '0;
      eq_time <= '0;
      eq_gap <= 1'b0;
      eq_lock <= 1'b0;
      eq_index <= 16'hFFFF;                        // the first sample out takes index 0
      error <= '0;
    end else if (grid_valid) begin
      eq_sample <= equalized;
      eq_time <= sum_time;
      eq_gap <= sum_gap;
      eq_lock <= sum_lock;
      if (sum_filled) begin
        eq_index <= eq_index + 16'd1;
      end
      error <= error_next;
    end
  end

  // OUTPUT STROBE
  // The output strobe is held on the ungated clock so that it falls when the channel is
  // disabled. A gated flop would keep a pulse high while the clock is stopped, and the frame
  // buffer reads it on the ungated clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
    end else begin
      eq_valid <= channel_enable && grid_valid && sum_filled;
    end
  end

  // ADAPTATION HOLD
  // Isolated stripes never give two nonzero decisions in a row. A pair shows a stripe sampled between
  // its lobes, whose decisions are wrong, and updates on them drive the taps to a wrong solution that
  // they do not leave. Such a pair, a gap or a clear lock holds the taps for the next 255 samples.
  logic       decision_nonzero;
  logic       previous_nonzero;
  logic       adapt_fault;
  logic [7:0] adapt_hold;

  assign decision_nonzero = (equalized > half_level) || (equalized < -half_level);
  assign adapt_fault = sum_gap || !sum_lock || (decision_nonzero && previous_nonzero);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_nonzero <= 1'b0;
      adapt_hold <= '0;
    end else if (grid_valid) begin
      previous_nonzero <= decision_nonzero;
      if (adapt_fault) begin
        adapt_hold <= ADAPT_HOLD;
      end else if (adapt_hold != 8'd0) begin
        adapt_hold <= adapt_hold - 8'd1;
      end
    end
  end

  // UPDATE PRODUCTS
  logic signed [PRODUCT_WIDTH-1:0] update_product [EQ_TAPS];
  logic                            adapt_pending;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < EQ_TAPS; i++) begin
        update_product[i] <= '0;
      end
      adapt_pending <= 1'b0;
    end else if (grid_valid) begin
      for (int i = 0; i < EQ_TAPS; i++) begin
        update_product[i] <= error * history[i + 3];
      end
      adapt_pending <= cfg_adapt_enable && !adapt_fault && (adapt_hold <= 8'd1);
    end
  end

  // TAP BANK
  // The update of sample m loads at the strobe of sample m+1. The products of z[m] read the taps
  // at that same edge, so z[m] still sees the taps before the update and z[m+1] those after it.
  assign tap_update = grid_valid && adapt_pending;

  for (genvar i = 0; i < EQ_TAPS; i++) begin : g_tap
    localparam logic signed [15:0] RESET_VALUE = (i == CENTER_TAP) ? UNITY_TAP : 16'sd0;

    logic signed [PRODUCT_WIDTH:0] doubled_product;
    logic signed [PRODUCT_WIDTH:0] scaled;
    logic signed [17:0]            step;
    logic signed [16:0]            doubled_tap;
    logic signed [18:0]            doubled_sum;
    logic signed [17:0]            moved;
    logic signed [15:0]            updated;

    // The rounded update w + ((p + 2^(mu-1)) >>> mu) is formed as (2w + (2p >>> mu) + 1) >>> 1,
    // which rounds by a carry-in rather than a decoded constant and gives w + p for a shift of 0.
    assign doubled_product = {update_product[i], 1'b0};
    assign scaled = doubled_product >>> cfg_mu_shift;

    // A step beyond 18 bits saturates the tap whatever its value, so it is clamped there first
    // to keep the adder narrow.
    always_comb begin
      if (scaled > STEP_MAXIMUM) begin
        step = STEP_MAXIMUM;
      end else if (scaled < STEP_MINIMUM) begin
        step = STEP_MINIMUM;
      end else begin
        step = scaled[17:0];
      end
    end

    assign doubled_tap = {tap[i], 1'b0};
    assign doubled_sum = doubled_tap + step + 19'sd1;
    assign moved = doubled_sum[18:1];

    always_comb begin
      if (moved > WORD_MAXIMUM) begin
        updated = WORD_MAXIMUM;
      end else if (moved < WORD_MINIMUM) begin
        updated = WORD_MINIMUM;
      end else begin
        updated = moved[15:0];
      end
    end

    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        tap[i] <= RESET_VALUE;
      end else if (tap_write && (tap_index == 4'(i))) begin
        tap[i] <= tap_wdata;
      end else if (tap_update && channel_enable) begin
        tap[i] <= updated;
      end
    end

    assign taps[16*i +: 16] = tap[i];
  end

endmodule
