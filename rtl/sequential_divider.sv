// Unsigned restoring divider with a saturating 16-bit quotient, one bit per cycle.
module sequential_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [35:0] dividend,
  input  logic [19:0] divisor,
  output logic        busy,
  output logic        done,
  output logic [15:0] quotient
);

  // STATE
  logic        checking;
  logic        running;
  logic [3:0]  count;
  logic [19:0] partial;                            // remainder, below divisor_held while running
  logic [15:0] shift;                              // dividend bits out, quotient bits in
  logic [19:0] divisor_held;

  // RANGE CHECK AND STEP
  // The quotient fits in 16 bits exactly when the upper 20 dividend bits are below the divisor, which
  // also catches a zero divisor.
  logic        overflow;
  logic [20:0] trial;
  logic        trial_fits;

  assign overflow = partial >= divisor_held;
  assign trial = {partial, shift[15]} - {1'b0, divisor_held};
  assign trial_fits = ~trial[20];

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      count <= '0;
      partial <= '0;
      shift <= '0;
      divisor_held <= '0;
    end else if (start) begin
      checking <= 1'b1;
      running <= 1'b0;
      done <= 1'b0;
      partial <= dividend[35:16];
      shift <= dividend[15:0];
      divisor_held <= divisor;
    end else if (checking) begin
      checking <= 1'b0;
      count <= 4'd15;
      if (overflow) begin
        shift <= 16'hFFFF;
        done <= 1'b1;
      end else begin
        running <= 1'b1;
      end
    end else if (running) begin
      if (trial_fits) begin
        partial <= trial[19:0];
      end else begin
        partial <= {partial[18:0], shift[15]};
      end
      shift <= {shift[14:0], trial_fits};
      count <= count - 4'd1;
      if (count == 4'd0) begin
        running <= 1'b0;
        done <= 1'b1;
      end
    end else begin
      done <= 1'b0;
    end
  end

  assign busy = checking | running;
  assign quotient = shift;

endmodule
