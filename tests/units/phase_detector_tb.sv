// Unit testbench of the phase detector's slicer, error and half-sample escape.
`timescale 1ns/1ps

module phase_detector_tb;

  localparam real CORE_PERIOD = 12.5;

  localparam int RANDOM_GRID_SAMPLES = 300000;
  localparam int PRINT_LIMIT         = 40;       // mismatch lines printed
  localparam int DRAIN_CYCLES        = 64;       // far above the output latency
  localparam int WATCHDOG_CYCLES     = 4000000;

  // Output timing, as observed. The edge that takes an input strobe also registers its filter_valid,
  // filter_update and filter_error, so they are high in the cycle after the strobe's. grid_valid
  // follows one cycle later. Every output is checked against these latencies.
  localparam int FILTER_LATENCY = 1;      // core cycles after the strobe's cycle
  localparam int GRID_LATENCY   = 2;

  localparam int ESCAPE_AFTER = 9;       // half-sample crossings in a row before the escape error

  // DUT
  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               interpolated_valid = 1'b0;
  logic               interpolated_emit = 1'b0;
  logic signed [11:0] interpolated_sample = '0;
  logic [15:0]        interpolated_index = '0;
  logic [9:0]         interpolated_mu = '0;
  logic               interpolated_gap = 1'b0;
  logic [10:0]        cfg_slice_thr = 11'd64;

  logic               filter_valid;
  logic               filter_update;
  logic signed [13:0] filter_error;
  logic [1:0]         filter_index;
  logic               grid_valid;
  logic signed [11:0] grid_sample;
  logic [25:0]        grid_time;
  logic               grid_gap;
  logic               grid_lock;
  logic               grid_escape;
  logic               lock;

  always #(CORE_PERIOD / 2) clk = ~clk;

  phase_detector dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .channel_enable      (1'b1),
    .scan_en             (1'b0),
    .interpolated_valid  (interpolated_valid),
    .interpolated_emit   (interpolated_emit),
    .interpolated_sample (interpolated_sample),
    .interpolated_index  (interpolated_index),
    .interpolated_mu     (interpolated_mu),
    .interpolated_gap    (interpolated_gap),
    .cfg_slice_thr       (cfg_slice_thr),
    .cfg_lock_thr        (13'd400),
    .lock_clear          (1'b0),
    .filter_valid        (filter_valid),
    .filter_update       (filter_update),
    .filter_error        (filter_error),
    .filter_index        (filter_index),
    .grid_valid          (grid_valid),
    .grid_sample         (grid_sample),
    .grid_time           (grid_time),
    .grid_gap            (grid_gap),
    .grid_lock           (grid_lock),
    .grid_escape         (grid_escape),
    .lock                (lock)
  );

  // REFERENCE MODEL
  int model_threshold;
  int y1, y2;                // y[k-1], y[k-2]
  int s1, s2;                // s[k-1], s[k-2]
  int run_count;

  // Random run coverage
  int grid_count, half_count, other_count, escape_count, valid_count;
  int tie_count;
  int boundary_count[4];     // pair rising, pair falling, before rising, before falling

  function automatic int slice(int y);
    if (y >= model_threshold) return 1;
    if (y <= -model_threshold) return -1;
    return 0;
  endfunction

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic bit close(int first, int second);
    int lower, upper;
    lower = (magnitude(first) < magnitude(second)) ? magnitude(first) : magnitude(second);
    upper = (magnitude(first) < magnitude(second)) ? magnitude(second) : magnitude(first);
    return 5 * lower >= 4 * upper;
  endfunction

  function automatic bit exactly_five_to_four(int lower, int upper);
    return 5 * magnitude(lower) == 4 * magnitude(upper);
  endfunction

  function automatic void model_reset(int threshold);
    model_threshold = threshold;
    y1 = 0; y2 = 0;
    s1 = 0; s2 = 0;
    run_count = 0;
  endfunction

  // One grid sample: the error, whether the loop filter takes it, and the escape flag.
  function automatic void model_step(input int y, output int error, output bit update, output bit escape);
    int  s0;
    bit  half, other;
    s0 = slice(y);

    half  = (s0 != 0) && (s0 == -s1) && (s2 == s1) && close(y1, y) && close(y2, y1);
    other = !half && (s0 != 0) && ((s1 == -s0) || (s1 == 0 && s2 == -s0));

    escape = half && (run_count == ESCAPE_AFTER);
    if (escape) error = (magnitude(y) >= magnitude(y1)) ? magnitude(y1) : -magnitude(y);
    else error = y * s1 - y1 * s0;
    update = (s0 != 0) || (s1 != 0);

    if (half && run_count < ESCAPE_AFTER) run_count++;
    else if (other) run_count = 0;

    grid_count++;
    if (half) half_count++;
    if (other) other_count++;
    if (escape) escape_count++;
    if (update) valid_count++;
    if (half || (s0 != 0 && s0 == -s1 && s2 == s1)) begin
      if (exactly_five_to_four(y1, y)) boundary_count[0]++;
      if (exactly_five_to_four(y, y1)) boundary_count[1]++;
      if (exactly_five_to_four(y2, y1)) boundary_count[2]++;
      if (exactly_five_to_four(y1, y2)) boundary_count[3]++;
    end
    if (escape && magnitude(y) == magnitude(y1)) tie_count++;

    y2 = y1; y1 = y;
    s2 = s1; s1 = s0;
  endfunction

  // EXPECTED OUTPUTS
  typedef struct {
    int cycle;
    bit update;
    int error;
    int y;
  } filter_entry_t;

  typedef struct {
    int cycle;
    int y;
    bit escape;
  } grid_entry_t;

  filter_entry_t filter_queue[$];
  grid_entry_t   grid_queue[$];

  int    cycle = 0;
  int    errors = 0;
  int    observed_escapes = 0;
  string current_test = "reset";

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void mismatch(string text);
    errors++;
    if (errors <= PRINT_LIMIT) $display("MISMATCH %s at cycle %0d: %s", current_test, cycle, text);
  endfunction

  // OUTPUT CHECK
  // Outputs are read at the falling edge, half a cycle after the registers that drive them change.
  always @(negedge clk) begin
    if (rst_n) begin
      if (filter_valid) begin
        if (filter_queue.size() == 0) mismatch("filter_valid with no input strobe outstanding");
        else begin
          filter_entry_t expected;
          expected = filter_queue.pop_front();
          if (cycle - expected.cycle != FILTER_LATENCY)
            mismatch($sformatf("filter_valid %0d cycles after its strobe, expected %0d",
                               cycle - expected.cycle, FILTER_LATENCY));
          if (filter_update !== expected.update)
            mismatch($sformatf("filter_update %b for y %0d, expected %b", filter_update, expected.y,
                               expected.update));
          else if (expected.update && filter_error !== 14'(expected.error))
            mismatch($sformatf("filter_error %0d for y %0d, expected %0d", filter_error, expected.y,
                               expected.error));
        end
      end else if (filter_update) mismatch("filter_update without filter_valid");

      if (grid_valid) begin
        if (grid_queue.size() == 0) mismatch("grid_valid with no grid sample outstanding");
        else begin
          grid_entry_t expected;
          expected = grid_queue.pop_front();
          if (cycle - expected.cycle != GRID_LATENCY)
            mismatch($sformatf("grid_valid %0d cycles after its strobe, expected %0d",
                               cycle - expected.cycle, GRID_LATENCY));
          if (grid_sample !== 12'(expected.y))
            mismatch($sformatf("grid_sample %0d, expected %0d", grid_sample, expected.y));
          if (grid_escape !== expected.escape)
            mismatch($sformatf("grid_escape %b for y %0d, expected %b", grid_escape, expected.y,
                               expected.escape));
          if (grid_escape === 1'b1) observed_escapes++;
        end
      end
    end
  end

  // STIMULUS
  int spacing_low = 2, spacing_high = 2;
  int emit_low_percent = 0;   // strobes without a grid sample, placed ahead of grid samples
  int strobe_count = 0;

  // Inputs change at the falling edge, so the clock gate's delta delay can't race them.
  task automatic send(int y, bit emit = 1'b1);
    filter_entry_t filter_expected;
    grid_entry_t   grid_expected;
    int            error;
    bit            update, escape;
    int            spacing;

    if (emit && $urandom_range(0, 99) < emit_low_percent) send($urandom_range(0, 4095) - 2048, 1'b0);

    @(negedge clk);
    interpolated_valid  = 1'b1;
    interpolated_emit   = emit;
    interpolated_sample = 12'(y);
    interpolated_index  = 16'(strobe_count);
    interpolated_mu     = 10'($urandom);
    interpolated_gap    = 1'($urandom_range(0, 15) == 0);
    strobe_count++;

    update = 1'b0;
    error  = 0;
    escape = 1'b0;
    if (emit) model_step(y, error, update, escape);
    filter_expected = '{cycle: cycle, update: update, error: error, y: y};
    filter_queue.push_back(filter_expected);
    if (emit) begin
      grid_expected = '{cycle: cycle, y: y, escape: escape};
      grid_queue.push_back(grid_expected);
    end

    spacing = $urandom_range(spacing_low, spacing_high);
    @(negedge clk);
    interpolated_valid  = 1'b0;
    interpolated_emit   = 1'($urandom);
    interpolated_sample = 12'($urandom);
    repeat (spacing - 2) @(negedge clk);
  endtask

  task automatic drain();
    int waited = 0;
    while ((filter_queue.size() != 0 || grid_queue.size() != 0) && waited < DRAIN_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (filter_queue.size() != 0 || grid_queue.size() != 0)
      mismatch($sformatf("%0d filter and %0d grid outputs missing", filter_queue.size(), grid_queue.size()));
    filter_queue.delete();
    grid_queue.delete();
    repeat (4) @(negedge clk);
  endtask

  // The threshold only changes under reset, so no sample in flight sees two values.
  task automatic restart(int threshold);
    drain();
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    cfg_slice_thr = 11'(threshold);
    model_reset(threshold);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
  endtask

  // DIRECTED SEQUENCES
  // A stripe half a sample off: first, second on one side, third, fourth on the other, then zeros.
  task automatic stripe(int first, int second, int third, int fourth, int sign = 1, int zeros = 2);
    send(sign * first);
    send(sign * second);
    send(-sign * third);
    send(-sign * fourth);
    repeat (zeros) send(0);
  endtask

  task automatic stripes(int count, int first, int second, int third, int fourth, int sign = 1, int zeros = 2);
    repeat (count) stripe(first, second, third, fourth, sign, zeros);
  endtask

  // Ends a run. The zero between two opposite decisions makes a crossing of another kind.
  task automatic other_crossing(int sign = 1);
    send(sign * 128);
    send(0);
    send(-sign * 128);
    repeat (2) send(0);
  endtask

  task automatic directed_begin(string name, int threshold = 64);
    current_test = name;
    restart(threshold);
    observed_escapes = 0;
  endtask

  // Each case also checks its escape count, worked out by hand, so that a misreading shared by the
  // model and the RTL still shows.
  task automatic directed_end(int expected_escapes);
    drain();
    if (observed_escapes != expected_escapes)
      mismatch($sformatf("%0d escapes, expected %0d", observed_escapes, expected_escapes));
  endtask

  task automatic directed_run();
    directed_begin("stripes");
    stripes(14, 128, 128, 128, 128);
    directed_end(5);

    directed_begin("stripes_negative_first");
    stripes(14, 128, 128, 128, 128, -1);
    directed_end(5);

    directed_begin("stripes_saturated_run");
    stripes(25, 128, 128, 128, 128);
    directed_end(16);

    directed_begin("stripes_with_emit_low");
    repeat (14) begin
      send(128);
      send(-2000, 1'b0);
      send(128);
      send(-128);
      send(1999, 1'b0);
      send(-128);
      send(0);
      send(0);
    end
    directed_end(5);

    directed_begin("restart_zero_between");
    stripes(6, 128, 128, 128, 128);
    other_crossing();
    stripes(12, 128, 128, 128, 128);
    directed_end(3);

    directed_begin("restart_unbalanced_pair");
    stripes(6, 128, 128, 128, 128);
    stripe(128, 90, 128, 128);
    stripes(12, 128, 128, 128, 128);
    directed_end(3);

    directed_begin("restart_after_escape");
    stripes(12, 128, 128, 128, 128, -1);
    other_crossing(-1);
    stripes(12, 128, 128, 128, 128, -1);
    directed_end(6);

    directed_begin("nine_then_restart");
    stripes(9, 128, 128, 128, 128);
    other_crossing();
    stripes(9, 128, 128, 128, 128);
    other_crossing(-1);
    stripes(9, 128, 128, 128, 128);
    directed_end(0);

    directed_begin("single_zero_between_stripes");
    stripes(14, 128, 128, 128, 128, 1, 1);
    directed_end(0);

    directed_begin("two_zeros_between_stripes");
    stripes(14, 128, 128, 128, 128, 1, 2);
    directed_end(5);

    // 5:4 boundary on the pair at the crossing
    directed_begin("boundary_pair_rising");
    stripes(14, 100, 100, 125, 125);
    directed_end(5);

    directed_begin("boundary_pair_rising_outside");
    stripes(14, 100, 100, 126, 126);
    directed_end(0);

    directed_begin("boundary_pair_falling");
    stripes(14, 125, 125, 100, 100, -1);
    directed_end(5);

    directed_begin("boundary_pair_falling_outside");
    stripes(14, 126, 126, 100, 100, -1);
    directed_end(0);

    // 5:4 boundary on the sample before the pair
    directed_begin("boundary_before_falling");
    stripes(14, 125, 100, 100, 100);
    directed_end(5);

    directed_begin("boundary_before_falling_outside");
    stripes(14, 126, 100, 100, 100);
    directed_end(0);

    directed_begin("boundary_before_rising");
    stripes(14, 100, 125, 125, 125, -1);
    directed_end(5);

    directed_begin("boundary_before_rising_outside");
    stripes(14, 100, 126, 126, 126, -1);
    directed_end(0);

    directed_begin("boundary_mixed");
    stripes(9, 100, 100, 125, 125);
    stripe(100, 100, 126, 126);
    stripes(9, 125, 100, 100, 100);
    stripe(126, 100, 100, 100);
    stripes(10, 100, 125, 125, 125, -1);
    directed_end(1);

    // Escape error either side of a magnitude tie
    directed_begin("escape_ties");
    stripes(9, 120, 120, 120, 120);
    stripe(120, 120, 120, 120);
    stripe(120, 120, 121, 121);
    stripe(120, 120, 119, 119);
    stripe(120, 120, 120, 120, -1);
    stripe(120, 120, 121, 121, -1);
    stripe(120, 120, 119, 119, -1);
    directed_end(6);

    directed_begin("slice_threshold_edge", 100);
    stripes(12, 100, 100, 100, 100);
    stripes(12, 100, 100, 99, 99);
    stripes(12, 101, 100, 100, 100, -1);
    directed_end(15);

    directed_begin("usual_point_dibit");
    repeat (20) begin
      send(40);
      send(128);
      send(-128);
      send(-40);
      send(0);
    end
    directed_end(0);

    directed_begin("full_scale", 2047);
    stripes(12, 2047, 2047, 2047, 2047);
    stripes(6, 2048, 2048, 2047, 2047, -1);
    stripes(6, 2047, 2047, 2048, 2048);
    directed_end(15);
  endtask

  // RANDOM RUN
  int threshold_now;

  // A magnitude at least the threshold, often a multiple of 4 or 5 so that 5:4 can be met exactly.
  function automatic int pick_magnitude();
    int low, value;
    low = (threshold_now > 1) ? threshold_now : 1;
    if (low > 1600) value = $urandom_range(low, 2047);
    else value = $urandom_range(low, (low + 400 < 1600) ? low + 400 : 1600);
    case ($urandom_range(0, 2))
      0: value = (value + 3) / 4 * 4;
      1: value = (value + 4) / 5 * 5;
      default: ;
    endcase
    return (value > 2047) ? 2047 : value;
  endfunction

  // A magnitude near 5:4 above or below the given one, at the boundary or one step either side.
  function automatic int boundary_partner(int value, bit larger);
    int result;
    if (larger) result = (5 * value) / 4 + $urandom_range(0, 2) - 1;
    else result = (4 * value + 4) / 5 + $urandom_range(0, 2) - 1;
    if (result > 2047) result = 2047;
    return (result < 0) ? 0 : result;
  endfunction

  function automatic int near(int value);
    int result;
    result = value + $urandom_range(0, value / 8) - value / 16;
    return (result > 2047) ? 2047 : result;
  endfunction

  function automatic int partner(int value);
    case ($urandom_range(0, 7))
      0: return threshold_now - $urandom_range(0, 1);
      1: return $urandom_range(0, 2047);
      default: return boundary_partner(value, $urandom_range(0, 1));
    endcase
  endfunction

  task automatic random_sample();
    int y;
    case ($urandom_range(0, 3))
      0: y = $urandom_range(0, 4095) - 2048;
      1: y = $urandom_range(0, 2 * threshold_now + 2) - threshold_now - 1;
      2: y = threshold_now - $urandom_range(0, 1);
      default: y = -threshold_now + $urandom_range(0, 1);
    endcase
    if (y > 2047) y = 2047;
    if (y < -2048) y = -2048;
    send(y);
  endtask

  // A stripe half a sample off, mostly balanced. A probe puts one or both pairs near 5:4, or one
  // sample anywhere, and about a third of the probes end the run.
  task automatic random_stripe(int sign, int probe_percent);
    int first, second, third, fourth;
    second = pick_magnitude();
    first  = near(second);
    third  = near(second);
    if ($urandom_range(0, 99) < probe_percent) begin
      case ($urandom_range(0, 3))
        0: first = boundary_partner(second, $urandom_range(0, 1));
        1: third = boundary_partner(second, $urandom_range(0, 1));
        2: begin
          first = boundary_partner(second, $urandom_range(0, 1));
          third = boundary_partner(second, $urandom_range(0, 1));
        end
        default: if ($urandom_range(0, 1)) first = partner(second); else third = partner(second);
      endcase
    end
    fourth = ($urandom_range(0, 3) == 0) ? partner(third) : third;
    if (sign > 0 && $urandom_range(0, 31) == 0) third = 2048;
    stripe(first, second, third, fourth, sign, ($urandom_range(0, 29) == 0) ? $urandom_range(0, 1) : 2);
  endtask

  task automatic random_run();
    int target, sign;
    grid_count = 0; half_count = 0; other_count = 0; escape_count = 0; valid_count = 0;
    tie_count = 0;
    boundary_count = '{default: 0};
    while (grid_count < RANDOM_GRID_SAMPLES) begin
      case ($urandom_range(0, 9))
        0: threshold_now = $urandom_range(0, 3);
        1: threshold_now = $urandom_range(1500, 2047);
        default: threshold_now = $urandom_range(16, 600);
      endcase
      spacing_low  = 2;
      spacing_high = ($urandom_range(0, 2) == 0) ? 4 : 2;
      emit_low_percent = $urandom_range(0, 1) ? 5 : 0;
      restart(threshold_now);
      current_test = $sformatf("random (SLICE_THR %0d)", threshold_now);
      target = grid_count + $urandom_range(500, 4000);

      while (grid_count < target) begin
        sign = $urandom_range(0, 1) ? 1 : -1;
        case ($urandom_range(0, 8))
          0, 1, 2, 3, 4: repeat ($urandom_range(12, 40))
            random_stripe(($urandom_range(0, 3) == 0) ? -sign : sign, 15);
          5: random_stripe(sign, 100);
          6: repeat ($urandom_range(1, 6)) random_sample();
          7: begin
            send(sign * pick_magnitude() / 3);
            send(sign * pick_magnitude());
            send(-sign * pick_magnitude());
            send(-sign * pick_magnitude() / 3);
          end
          default: repeat ($urandom_range(1, 3)) send(0);
        endcase
      end
    end
  endtask

  // MAIN
  initial begin
    int fewest;

    model_reset(64);

    spacing_low = 2; spacing_high = 2;
    directed_run();
    spacing_low = 3; spacing_high = 3;
    directed_run();

    random_run();
    drain();

    $display("random run: %0d grid samples, %0d valid errors, %0d half-sample crossings, %0d other crossings",
             grid_count, valid_count, half_count, other_count);
    $display("core cycles %0d, input strobes %0d", cycle, strobe_count);
    $display("escapes %0d (%0d at a tie)", escape_count, tie_count);
    $display("exactly 5:4 at the pair %0d rising, %0d falling, before the pair %0d rising, %0d falling",
             boundary_count[0], boundary_count[1], boundary_count[2], boundary_count[3]);

    // A random run that reached few escapes or boundary cases would pass on a weak check.
    fewest = boundary_count[0];
    foreach (boundary_count[i]) if (boundary_count[i] < fewest) fewest = boundary_count[i];
    if (escape_count < 5000 || tie_count < 100 || fewest < 100)
      mismatch("random run coverage below its floor");

    if (errors == 0) $display("UNIT PASS phase_detector");
    else $display("UNIT FAIL phase_detector (%0d errors)", errors);
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("MISMATCH watchdog: run still going after %0d cycles", WATCHDOG_CYCLES);
    $display("UNIT FAIL phase_detector (%0d errors)", errors + 1);
    $finish;
  end

endmodule
