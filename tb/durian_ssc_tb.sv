`timescale 1ns/1ps

module durian_ssc_tb;

  localparam real ADC_PERIOD = 25.0;
  localparam real REG_PERIOD = 40.0;

  localparam int STIM_MAX  = 131072;
  localparam int REC_MAX   = 4096;
  localparam int Z_MAX     = 131072;
  localparam int FRAME_MAX = 2048;
  localparam int EVENT_MAX = 64;
  localparam int CFG_MAX   = 64;
  localparam int TAPS_MAX  = 64;

  localparam int TOL_POSITION  = 64;     // same as "tolerance" in every scenario.json
  localparam int TOL_VELOCITY  = 32;

  // Taps read back at a disable in traffic. After each such disable the loop comes back at a phase that the
  // model does not know, and may hold its taps for an interval half a grid sample off its point. The model's
  // own taps, with every disable and enable of adapt_disable moved by up to 16 ADC cycles, stay within 245 of
  // its nominal run, and the design's within 214 over seeds 1 to 24. The outer taps move by about 1,100 from
  // the written start set, so a channel that stops adapting leaves the tolerance.
  localparam int TOL_TAP       = 320;

  // A valid frame record against the pattern's true values. One grid sample of phase correction between
  // bursts A and B moves the position by about 68 (twice the 34 that the spec gives for half a sample),
  // and frames that the loop follows stay within 56 in the model. One grid sample that the loop slips
  // inside a frame raises the velocity by 1/960, 7.8 at step 2.2, and followed frames stay within 3.
  localparam int TRUE_POSITION = 68;
  localparam int TRUE_VELOCITY = 6;
  localparam int ACK_TIMEOUT   = 2000;   // clk_reg cycles
  localparam int DRAIN_TIMEOUT = 40000;  // clk_core cycles
  localparam int EVENT_QUIET   = 8;      // ADC cycles of valid low around an exact event, as in gen_cases.py
  localparam int CORE_RESET_TAIL = 4;
  localparam int HISTORY_SLOTS = 128;
  localparam int EQ_TAPS       = 6;

  // REGISTER MAP
  localparam logic [11:0] A_ID         = 12'h000;
  localparam logic [11:0] A_CONFIG     = 12'h001;
  localparam logic [11:0] A_STATUS     = 12'h002;
  localparam logic [11:0] A_SCRATCH    = 12'h003;
  localparam logic [11:0] A_LINK_DROP0 = 12'h004;

  localparam int O_CONTROL      = 'h00;
  localparam int O_OFFSET       = 'h01;
  localparam int O_GAIN         = 'h02;
  localparam int O_DC_SHIFT     = 'h03;
  localparam int O_STEP         = 'h04;
  localparam int O_LOOP_GAIN    = 'h05;
  localparam int O_SLICE_THR    = 'h06;
  localparam int O_LOCK_THR     = 'h07;
  localparam int O_EQ_LEVEL     = 'h08;
  localparam int O_EQ_MU_SHIFT  = 'h09;
  localparam int O_CH_STATUS    = 'h0A;
  localparam int O_FRAME_SEQ    = 'h0B;
  localparam int O_HISTORY_PTR  = 'h0C;
  localparam int O_SAMPLE_COUNT = 'h0D;
  localparam int O_BUFFER_TAGS  = 'h0E;
  localparam int O_EQ_TAP       = 'h10;

  localparam logic [31:0] ID_VALUE = 32'h0D55_C001;

  typedef struct {
    int          offset;
    logic [31:0] reset_value;
    int          width;
    bit          signed_field;
    logic [31:0] mask;
  } field_t;

  field_t channel_fields [10];    // RW fields at offsets 0x00 to 0x09

  function automatic logic [11:0] ch_addr(int ch, int offset);
    return 12'(('h40 * (ch + 1)) + offset);
  endfunction

  function automatic logic [11:0] buffer_addr(int ch, int buffer, int word);
    return 12'('h400 + 'h400 * ch + 'h200 * buffer + word);
  endfunction

  function automatic logic [11:0] history_addr(int ch, int word);
    return 12'('hC00 + 'h100 * ch + word);
  endfunction

  // DUT
  logic        clk_core = 0, clk_adc = 0, clk_reg = 0;
  logic        rst_core_n = 1, rst_adc_n = 1, rst_reg_n = 1;
  logic [9:0]  adc0_data = 0, adc1_data = 0;
  logic        adc0_valid = 0, adc1_valid = 0;
  logic        reg_req = 0, reg_write = 0;
  logic [11:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  wire  [31:0] reg_rdata;
  wire         reg_ack;
  wire         pos_valid;
  wire  [63:0] pos_data;
  logic        pos_ready = 0;
  logic        scan_en = 0, test_mode = 0;
  logic [9:0]  scan_in = 0;
  wire  [9:0]  scan_out;

  durian_ssc dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_adc    (clk_adc),
    .rst_adc_n  (rst_adc_n),
    .adc0_data  (adc0_data),
    .adc0_valid (adc0_valid),
    .adc1_data  (adc1_data),
    .adc1_valid (adc1_valid),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .pos_valid  (pos_valid),
    .pos_data   (pos_data),
    .pos_ready  (pos_ready),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN STATE
  string       test_name = "workload";
  string       case_dir;
  int unsigned seed = 1;
  real         core_period = 12.5;
  int          errors = 0;
  int          max_errors = 8;
  bit          verbose = 0;
  bit          finished = 0;
  int          core_cycle = 0;
  int          adc_cycle = -1;          // index of the stimulus sample on the ADC inputs
  bit          stimulus_done = 0;
  bit          clocks_on = 0;

  int unsigned rng_state = 32'h2545_F491;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("MISMATCH at %t, test %s: %s", $realtime, test_name, message);
    if (errors >= max_errors) finish_run();
  endfunction

  // CASE DATA
  logic [31:0] meta       [0:15];
  logic [23:0] stim       [0:STIM_MAX-1];
  logic [43:0] cfg        [0:CFG_MAX-1];
  logic [63:0] event_list [0:EVENT_MAX-1];
  logic [63:0] rec0       [0:REC_MAX-1];
  logic [63:0] rec1       [0:REC_MAX-1];
  logic [3:0]  cls0       [0:REC_MAX-1];
  logic [3:0]  cls1       [0:REC_MAX-1];
  logic [15:0] z0         [0:Z_MAX-1];
  logic [15:0] z1         [0:Z_MAX-1];
  logic [47:0] frames0    [0:FRAME_MAX-1];
  logic [47:0] frames1    [0:FRAME_MAX-1];
  logic [95:0] taps_expected [0:TAPS_MAX-1];
  logic [31:0] truth0     [0:REC_MAX-1];
  logic [31:0] truth1     [0:REC_MAX-1];
  logic [31:0] lock_end   [0:1];

  int adc_cycles, cfg_count, event_count;
  int expect_count [2];
  int z_count      [2];
  int frame_count  [2];
  int speed_ratio  [2];   // velocity at the end over velocity at the start, 16 fractional bits (0: constant speed)
  int settled_seq  [2];   // first frame that starts after the reader's last speed ramp
  int taps_count;         // tap sets read back at the disables
  bit truth_present;      // true position and velocity of every record
  bit traffic_disables;   // disables and enables fall between samples, outside a valid gap

  // The lock bit at the end is checked once it has held this many grid samples in the model.
  localparam int LOCK_HELD = 64;

  function automatic logic [63:0] expected_record(int ch, int index);
    return ch == 0 ? rec0[index] : rec1[index];
  endfunction

  function automatic int expected_class(int ch, int index);
    return ch == 0 ? int'(cls0[index]) : int'(cls1[index]);
  endfunction

  function automatic logic [15:0] z_sample(int ch, int index);
    return ch == 0 ? z0[index] : z1[index];
  endfunction

  function automatic logic [47:0] frame_entry(int ch, int index);
    return ch == 0 ? frames0[index] : frames1[index];
  endfunction

  task automatic load_case();
    $readmemh({case_dir, "/meta.hex"}, meta);
    adc_cycles      = int'(meta[0]);
    expect_count[0] = int'(meta[1]);
    expect_count[1] = int'(meta[2]);
    cfg_count       = int'(meta[3]);
    z_count[0]      = int'(meta[4]);
    z_count[1]      = int'(meta[5]);
    frame_count[0]  = int'(meta[6]);
    frame_count[1]  = int'(meta[7]);
    event_count     = int'(meta[8]);
    speed_ratio[0]  = int'(meta[9]);
    speed_ratio[1]  = int'(meta[10]);
    settled_seq[0]  = int'(meta[11]);
    settled_seq[1]  = int'(meta[12]);
    taps_count      = int'(meta[13]);
    truth_present   = meta[14] != 0;
    traffic_disables = meta[15] != 0;
    if (adc_cycles <= 0 || adc_cycles > STIM_MAX || cfg_count > CFG_MAX || event_count > EVENT_MAX || taps_count > TAPS_MAX - 2 ||
        expect_count[0] > REC_MAX || expect_count[1] > REC_MAX || z_count[0] > Z_MAX || z_count[1] > Z_MAX ||
        frame_count[0] > FRAME_MAX || frame_count[1] > FRAME_MAX) begin
      fail($sformatf("case %s: meta.hex missing or out of the bench's sizes", case_dir));
      finish_run();
    end
    $readmemh({case_dir, "/stim.hex"}, stim, 0, adc_cycles - 1);
    if (cfg_count > 0)       $readmemh({case_dir, "/cfg.hex"}, cfg, 0, cfg_count - 1);
    if (event_count > 0)     $readmemh({case_dir, "/events.hex"}, event_list, 0, event_count - 1);
    if (expect_count[0] > 0) $readmemh({case_dir, "/rec0.hex"}, rec0, 0, expect_count[0] - 1);
    if (expect_count[1] > 0) $readmemh({case_dir, "/rec1.hex"}, rec1, 0, expect_count[1] - 1);
    if (expect_count[0] > 0) $readmemh({case_dir, "/cls0.hex"}, cls0, 0, expect_count[0] - 1);
    if (expect_count[1] > 0) $readmemh({case_dir, "/cls1.hex"}, cls1, 0, expect_count[1] - 1);
    if (z_count[0] > 0)      $readmemh({case_dir, "/z0.hex"}, z0, 0, z_count[0] - 1);
    if (z_count[1] > 0)      $readmemh({case_dir, "/z1.hex"}, z1, 0, z_count[1] - 1);
    if (frame_count[0] > 0)  $readmemh({case_dir, "/frames0.hex"}, frames0, 0, frame_count[0] - 1);
    if (frame_count[1] > 0)  $readmemh({case_dir, "/frames1.hex"}, frames1, 0, frame_count[1] - 1);
    if (taps_count > 0)      $readmemh({case_dir, "/taps.hex"}, taps_expected, 0, taps_count + 1);
    if (truth_present && expect_count[0] > 0) $readmemh({case_dir, "/truth0.hex"}, truth0, 0, expect_count[0] - 1);
    if (truth_present && expect_count[1] > 0) $readmemh({case_dir, "/truth1.hex"}, truth1, 0, expect_count[1] - 1);
    lock_end = '{32'hx, 32'hx};
    $readmemh({case_dir, "/lock.hex"}, lock_end);
    if ($isunknown(lock_end[0]) || $isunknown(lock_end[1]) || lock_end[0][31:29] != 0 || lock_end[1][31:29] != 0)
      fail($sformatf("case %s: lock.hex missing or malformed", case_dir));
  endtask

  // CLOCKS
  real  adc_offset, reg_offset;
  bit   core_clock_held = 0;      // holds clk_core low from its next falling edge
  event core_rising_slot;         // each rising edge of the free-running clock, taken or held

  // A held clock restarts on a rising edge of its free-running phase, so a hold never shifts the grid of
  // clk_core edges against clk_adc.
  initial begin
    bit phase = 0;
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      phase = !phase;
      if (!phase || !core_clock_held) clk_core = phase;
      if (phase) -> core_rising_slot;
    end
  end

  initial begin
    wait (clocks_on);
    #(adc_offset);
    forever #(ADC_PERIOD / 2.0) clk_adc = ~clk_adc;
  end

  initial begin
    wait (clocks_on);
    #(reg_offset);
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  always @(posedge clk_core) core_cycle++;

  // WATCHDOG
  initial begin
    real limit_ns;
    wait (clocks_on);
    limit_ns = real'(adc_cycles) * ADC_PERIOD + 2.5e6;
    #(limit_ns);
    $display("BENCH FAIL: watchdog after %0.0f ns (test %s)", limit_ns, test_name);
    $finish;
  end

  // REGISTER PORT
  bit port_busy = 0;
  int requests = 0, acknowledges = 0;
  logic [31:0] config_shadow = 0;
  logic [31:0] control_shadow [2] = '{32'h6, 32'h6};

  task automatic port_get();
    while (port_busy) @(negedge clk_reg);
    port_busy = 1;
  endtask

  task automatic port_put();
    port_busy = 0;
  endtask

  task automatic wait_ack(logic level, string what);
    int waited = 0;
    forever begin
      @(posedge clk_reg);
      if (reg_ack === level) break;
      if (++waited > ACK_TIMEOUT) begin
        fail($sformatf("reg_ack stayed %b for %0d clk_reg cycles (%s, address %h)", !level, ACK_TIMEOUT, what, reg_addr));
        finish_run();
      end
    end
  endtask

  // drives the request now; the caller chooses the moment (normally a falling clk_reg edge)
  task automatic raise_request(bit write, logic [11:0] addr, logic [31:0] wdata);
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1;
    requests++;
  endtask

  task automatic complete_access(output logic [31:0] rdata);
    wait_ack(1'b1, "acknowledge");
    rdata = reg_rdata;
    @(negedge clk_reg);
    reg_req = 0;
    wait_ack(1'b0, "release");
  endtask

  task automatic access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge clk_reg);
    while (reg_ack !== 1'b0) @(negedge clk_reg);
    raise_request(write, addr, wdata);
    complete_access(rdata);
  endtask

  task automatic note_write(logic [11:0] addr, logic [31:0] data);
    if (addr == A_CONFIG) config_shadow = data & 32'h3;
    for (int ch = 0; ch < 2; ch++)
      if (addr == ch_addr(ch, O_CONTROL)) control_shadow[ch] = data & 32'hF;
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    access(1, addr, data, unused);
    note_write(addr, data);
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    access(0, addr, 0, data);
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== expected) fail($sformatf("read %s at %h: expected %h, got %h", what, addr, expected, data));
  endtask

  task automatic apply_config(int first = 0);
    for (int i = first; i < cfg_count; i++) write_reg(cfg[i][43:32], cfg[i][31:0]);
  endtask

  // ends a reset and raises a request before the next rising clk_reg edge, at a random point of the cycle
  task automatic release_with_request(int which, bit write, logic [11:0] addr, logic [31:0] wdata);
    @(negedge clk_reg);
    #(real'(rand_range(0, 180)) / 10.0);
    case (which)
      0: rst_core_n = 1;
      1: rst_adc_n = 1;
      default: rst_reg_n = 1;
    endcase
    if (reg_ack !== 1'b0) fail("reg_ack high as a reset ends with the port idle");
    raise_request(write, addr, wdata);
  endtask

  // handshake monitor
  logic req_seen = 0, ack_seen = 0, reg_reset_seen = 0;

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      if (reg_ack) fail("reg_ack high during rst_reg_n");
    end else if (!reg_reset_seen) begin
      if (reg_ack && !ack_seen && !req_seen) fail("reg_ack rose with no request");
      if (!reg_ack && ack_seen && req_seen) fail("reg_ack fell while reg_req was high");
      if (reg_ack && !ack_seen) acknowledges++;
    end
    req_seen = reg_req;
    ack_seen = reg_ack;
    reg_reset_seen = !rst_reg_n;
  end

  // LINK RECEIVER
  localparam int READY_HELD = 0, READY_TOGGLE = 1, READY_RANDOM = 2;
  int ready_mode = READY_HELD;
  int stall_from [4], stall_to [4];
  int stall_count = 0;

  always @(negedge clk_core) begin
    bit stall;
    stall = 0;
    for (int i = 0; i < stall_count; i++)
      if (adc_cycle >= stall_from[i] && adc_cycle < stall_to[i]) stall = 1;
    case (ready_mode)
      READY_TOGGLE: pos_ready <= !stall && !pos_ready;
      READY_RANDOM: pos_ready <= !stall && (rand32() % 8) < 5;
      default:      pos_ready <= !stall;
    endcase
  end

  // SCOREBOARD
  bit          drop_mode = 0;                 // link stalls long enough to fill the queues
  int          expect_ptr    [2] = '{0, 0};
  int          received      [2] = '{0, 0};
  int          dropped       [2] = '{0, 0};
  bit          reset_skip    [2] = '{0, 0};   // a core reset has cut the frames in flight
  int          made          [2] = '{0, 0};   // records made since the last core reset
  logic [63:0] made_record   [2][REC_MAX];
  bit          made_exact    [2][REC_MAX];    // received on the link, otherwise a dropped expected record
  int          made_class    [2][REC_MAX];
  int          last_frame_seq [2] = '{-1, -1};
  int          lpos_received  [2] = '{0, 0};
  int          valid_frames   [2] = '{0, 0};
  int          invalid_frames [2] = '{0, 0};
  int          refined_frames [2] = '{0, 0};
  bit          require_unrefined [2] = '{0, 0};
  int          valid_after_mark    [2] = '{0, 0};
  int          valid_velocity [2][REC_MAX];   // velocity and sequence number of each valid frame record
  int          valid_seq      [2][REC_MAX];
  bit          interval_checks = 0;           // frame records between the events of a reader are counted
  int          interval_valid    [2] = '{0, 0};
  int          interval_invalid  [2] = '{0, 0};
  int          intervals_closed  [2] = '{0, 0};
  int          truth_checked     [2] = '{0, 0};

  function automatic int distance(logic [15:0] a, logic [15:0] b);
    return a > b ? int'(a) - int'(b) : int'(b) - int'(a);
  endfunction

  function automatic bit record_matches(logic [63:0] expected, int cls, logic [63:0] got, bit ignore_overflow);
    logic [63:0] e = expected;
    logic [63:0] g = got;
    if (ignore_overflow) begin
      e[58] = 0;
      g[58] = 0;
    end
    if (cls == 0) return e == g;
    if (cls == 1) begin
      if (e[63:62] != 2'b01) return e == g;
      return e[63:32] == g[63:32] && distance(e[31:16], g[31:16]) <= TOL_POSITION &&
             distance(e[15:0], g[15:0]) <= TOL_VELOCITY;
    end
    if (cls == 3) return e[63:61] == g[63:61] && e[55:44] == g[55:44];
    return e[63:61] == g[63:61] && e[55:44] == g[55:44] && (e[63:62] != 2'b01 || !e[60] || g[60]);
  endfunction

  function automatic string format_problem(logic [63:0] r);
    if (r[63:62] == 2'b01) begin
      if (r[56] || r[43:32] != 0) return "reserved bits of a frame record set";
      if (r[60] && (!r[59] || r[57] || r[31:0] != 0)) return "invalid frame record with unrefined clear or PPM, position or velocity set";
    end else if (r[63:62] == 2'b10) begin
      if (r[60:59] != 0 || r[57:56] != 0 || r[43:36] != 0) return "reserved bits of an LPOS record set";
      if (r[35:28] != 8'hFE) return "LPOS word without its sync";
    end else begin
      return "record type is neither frame nor LPOS";
    end
    return "";
  endfunction

  function automatic void note_made(int ch, logic [63:0] r, bit exact, int cls);
    if (made[ch] < REC_MAX) begin
      made_record[ch][made[ch]] = r;
      made_exact[ch][made[ch]]  = exact;
      made_class[ch][made[ch]]  = cls;
    end
    made[ch]++;
  endfunction

  function automatic void check_truth(int ch, int index, logic [63:0] got);
    logic [31:0] truth = ch == 0 ? truth0[index] : truth1[index];
    truth_checked[ch]++;
    if (distance(got[31:16], truth[31:16]) > TRUE_POSITION || distance(got[15:0], truth[15:0]) > TRUE_VELOCITY)
      fail($sformatf("reader %0d valid frame %0d: position %0d and velocity %0d, where the pattern gives %0d and %0d", ch,
                     int'(got[55:44]), got[31:16], got[15:0], truth[31:16], truth[15:0]));
  endfunction

  // An event of a reader (a disable with its enable, or an ADC reset) leaves the frame that holds its
  // flagged sample invalid, with the frame before it or one whose bursts the gap cut. A disable in
  // traffic adds a phase step of up to half a grid sample, which may cost one more frame while the loop
  // acquires. Every later frame is valid.
  function automatic void close_interval(int ch, string what);
    if (interval_valid[ch] == 0)
      fail($sformatf("reader %0d: no valid frame record since its previous event, before %s", ch, what));
    if (interval_invalid[ch] > 3)
      fail($sformatf("reader %0d: %0d invalid frame records since its previous event, before %s", ch, interval_invalid[ch], what));
    interval_valid[ch] = 0;
    interval_invalid[ch] = 0;
    intervals_closed[ch]++;
  endfunction

  function automatic void take_record(logic [63:0] got);
    int    ch = int'(got[61]);
    int    index = expect_ptr[ch];
    int    skip = 0;
    bit    found = 0;
    string problem = format_problem(got);

    if (problem != "") fail($sformatf("reader %0d record %h: %s", ch, got, problem));
    if (verbose) $display("RECORD at %t adc cycle %0d: reader %0d %h", $realtime, adc_cycle, ch, got);

    // records of frames cut by a core reset are never made
    while (reset_skip[ch] && index < expect_count[ch] && expected_class(ch, index) == 2 &&
           !record_matches(expected_record(ch, index), 2, got, 0)) begin
      $display("NOTE reader %0d record #%0d (%h, class 2) not made across the core reset", ch, index,
               expected_record(ch, index));
      index++;
    end
    reset_skip[ch] = 0;

    if (index >= expect_count[ch]) begin
      fail($sformatf("reader %0d: record %h beyond the %0d expected", ch, got, expect_count[ch]));
      expect_ptr[ch] = index;
      return;
    end

    if (drop_mode) begin
      for (int i = index; i < expect_count[ch] && i < index + 16; i++)
        if (record_matches(expected_record(ch, i), expected_class(ch, i), got, 1)) begin
          found = 1;
          skip = i - index;
          break;
        end
      if (found) begin
        for (int i = index; i < index + skip; i++)
          note_made(ch, expected_record(ch, i), 0, expected_class(ch, i));
        dropped[ch] += skip;
        index += skip;
        if (got[58] != (skip > 0))
          fail($sformatf("reader %0d record #%0d %h: overflow flag %b after %0d dropped records", ch, index, got, got[58], skip));
      end
    end else begin
      found = record_matches(expected_record(ch, index), expected_class(ch, index), got, 0);
    end

    if (!found) begin
      int later = -1;
      for (int i = index + 1; i < expect_count[ch] && i < index + 16; i++)
        if (later < 0 && record_matches(expected_record(ch, i), expected_class(ch, i), got, 0)) later = i;
      if (later > 0) begin
        fail($sformatf("reader %0d records #%0d to #%0d missing, the first expected %h; then got %h", ch, index,
                       later - 1, expected_record(ch, index), got));
        index = later;
      end else begin
        fail($sformatf("reader %0d record #%0d (class %0d): expected %h, got %h", ch, index,
                       expected_class(ch, index), expected_record(ch, index), got));
      end
    end

    note_made(ch, got, 1, expected_class(ch, index));
    expect_ptr[ch] = index + 1;
    received[ch]++;
    if (truth_present && got[63:62] == 2'b01 && !got[60]) check_truth(ch, index, got);

    if (got[63:62] == 2'b01) begin
      if (got[60]) interval_invalid[ch]++;
      else interval_valid[ch]++;
      last_frame_seq[ch] = int'(got[55:44]);
      if (!got[60]) begin
        if (valid_frames[ch] < REC_MAX) begin
          valid_velocity[ch][valid_frames[ch]] = int'(got[15:0]);
          valid_seq[ch][valid_frames[ch]] = int'(got[55:44]);
        end
        valid_frames[ch]++;
        valid_after_mark[ch]++;
        if (!got[59]) refined_frames[ch]++;
      end else begin
        invalid_frames[ch]++;
      end
      if (require_unrefined[ch] && !got[59])
        fail($sformatf("reader %0d frame record %h refined while its buffers are frozen", ch, got));
    end else begin
      lpos_received[ch]++;
    end
  endfunction

  logic        offer_waiting = 0;
  logic [63:0] offer_data;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (pos_valid) fail("pos_valid high during rst_core_n");
      offer_waiting = 0;
    end else begin
      if (offer_waiting && !pos_valid) fail($sformatf("record %h withdrawn before it was taken", offer_data));
      else if (offer_waiting && pos_data !== offer_data)
        fail($sformatf("pos_data changed from %h to %h before it was taken", offer_data, pos_data));
      if (pos_valid && pos_ready) take_record(pos_data);
      offer_waiting = pos_valid && !pos_ready;
      offer_data = pos_data;
    end
  end

  // STIMULUS
  int valid_samples [2] = '{0, 0};   // since the last core reset, while the channel is enabled

  task automatic play_stimulus();
    for (int c = 0; c < adc_cycles; c++) begin
      @(negedge clk_adc);
      adc_cycle  = c;
      adc0_data  = stim[c][9:0];
      adc0_valid = stim[c][10];
      adc1_data  = stim[c][21:12];
      adc1_valid = stim[c][22];
      valid_samples[0] += int'(stim[c][10] && config_shadow[0]);
      valid_samples[1] += int'(stim[c][22] && config_shadow[1]);
    end
    @(negedge clk_adc);
    adc0_valid = 0;
    adc1_valid = 0;
    adc_cycle  = adc_cycles;
    stimulus_done = 1;
  endtask

  task automatic wait_adc(int cycle);
    wait (adc_cycle >= cycle);
  endtask

  // An event is exact for the model only in a pause of the readers it affects, so the bench checks
  // that no sample can be in flight as it begins or arrive before the channel takes samples again.
  function automatic bit quiet(int first, int last, logic [1:0] readers);
    for (int c = first < 0 ? 0 : first; c <= last && c < adc_cycles; c++)
      if ((stim[c][10] && readers[0]) || (stim[c][22] && readers[1])) return 0;
    return 1;
  endfunction

  function automatic void expect_quiet(int first, int last, string what, logic [1:0] readers = 2'b11);
    if (!quiet(first, last, readers))
      fail($sformatf("valid high in adc cycles %0d to %0d, %s; the case needs a valid gap there", first, last, what));
  endfunction

  // EVENTS
  int adc_resets_done = 0;
  int reg_resets_done = 0;
  logic [31:0] scratch_value = 0;

  task automatic core_reset_event(int cycle, int length);
    logic [31:0] data;
    port_get();
    #(real'(rand_range(0, 240)) / 10.0);
    rst_core_n = 0;
    valid_samples = '{0, 0};
    for (int ch = 0; ch < 2; ch++) begin
      made[ch] = 0;
      reset_skip[ch] = 1;
      valid_after_mark[ch] = 0;
      last_frame_seq[ch] = -1;
    end
    config_shadow = 0;
    control_shadow = '{32'h6, 32'h6};
    #(real'(length) * ADC_PERIOD);
    $display("NOTE core reset released at adc cycle %0d", adc_cycle);

    // the configuration goes back in from the first clk_reg cycle after the reset
    if (cfg_count > 0) begin
      release_with_request(0, 1, cfg[0][43:32], cfg[0][31:0]);
      complete_access(data);
      note_write(cfg[0][43:32], cfg[0][31:0]);
      apply_config(1);
      $display("NOTE core reset ended, configuration rewritten at adc cycle %0d", adc_cycle);
    end else begin
      release_with_request(0, 0, A_ID, 0);
      complete_access(data);
    end
    expect_quiet(cycle + length + CORE_RESET_TAIL, adc_cycle + EVENT_QUIET, "from rst_core_n until the channels are enabled again");
    expect_reg(A_ID, ID_VALUE, "ID after rst_core_n");
    expect_reg(A_SCRATCH, 0, "SCRATCH reset value after rst_core_n");
    expect_reg(A_LINK_DROP0, 0, "LINK_DROP0 after rst_core_n");
    port_put();
  endtask

  task automatic adc_reset_event(int length);
    logic [31:0] data;
    port_get();
    #(real'(rand_range(0, 240)) / 10.0);
    rst_adc_n = 0;
    expect_quiet(adc_cycle - EVENT_QUIET, adc_cycle, "as rst_adc_n falls");
    #(real'(length) * ADC_PERIOD);

    // an access in the first clk_reg cycle after the reset ends
    release_with_request(1, 0, ch_addr(0, O_STEP), 0);
    expect_quiet(adc_cycle, adc_cycle + EVENT_QUIET, "as rst_adc_n rises");
    complete_access(data);
    if (data !== cfg_value(ch_addr(0, O_STEP), 32'h4000_0000))
      fail($sformatf("STEP0 read in the first cycle after rst_adc_n: got %h", data));
    expect_reg(A_ID, ID_VALUE, "ID after rst_adc_n");
    adc_resets_done++;
    for (int ch = 0; ch < 2; ch++) valid_after_mark[ch] = 0;
    port_put();
  endtask

  // The core clock is held through the reset and restarts `edges` rising edges before the reset level
  // falls, so the read side sees the reset for one or two cycles, as it would behind a slow synchronizer.
  // The level falls at the third rising clk_adc edge after rst_adc_n rises (two synchronizer stages and the
  // level flop), and two core edges fall between the second and the third.
  task automatic held_adc_reset_event(int length, int edges);
    port_get();
    core_clock_held = 1;
    @(core_rising_slot);
    #(real'(rand_range(0, 240)) / 10.0);
    rst_adc_n = 0;
    expect_quiet(adc_cycle - EVENT_QUIET, adc_cycle, "as rst_adc_n falls");
    #(real'(length) * ADC_PERIOD);
    @(negedge clk_adc);
    #(real'(rand_range(0, 100)) / 10.0);
    rst_adc_n = 1;
    repeat (2) @(posedge clk_adc);
    if (edges < 2) @(core_rising_slot);
    core_clock_held = 0;
    expect_quiet(adc_cycle, adc_cycle + EVENT_QUIET, "as the core clock restarts after rst_adc_n");
    expect_reg(A_ID, ID_VALUE, "ID after rst_adc_n with the core clock held");
    adc_resets_done++;
    for (int ch = 0; ch < 2; ch++) valid_after_mark[ch] = 0;
    port_put();
  endtask

  // reads the taps of a disabled reader, whose datapath clock is stopped, against the model's at the disable
  int taps_read = 0;

  task automatic check_taps(int reader);
    logic [31:0] data;
    logic [15:0] expected;
    int          worst = 0;
    if (taps_read >= taps_count) begin
      fail($sformatf("disable of reader %0d beyond the %0d tap sets in taps.hex", reader, taps_count));
      return;
    end
    for (int i = 0; i < EQ_TAPS; i++) begin
      read_reg(ch_addr(reader, O_EQ_TAP + i), data);
      expected = taps_expected[taps_read][16 * i +: 16];
      if (distance(data[15:0] ^ 16'h8000, expected ^ 16'h8000) > worst) worst = distance(data[15:0] ^ 16'h8000, expected ^ 16'h8000);
      if (distance(data[15:0] ^ 16'h8000, expected ^ 16'h8000) > TOL_TAP || data[31:16] !== {16{data[15]}})
        fail($sformatf("reader %0d EQ_TAP%0d at disable %0d: expected %0d, got %0d", reader, i, taps_read,
                       $signed(expected), $signed(data)));
    end
    $display("NOTE reader %0d taps at disable %0d: largest difference from the model %0d", reader, taps_read, worst);
    taps_read++;
  endtask

  // Taps of both readers at the end, tap sets taps_count and taps_count + 1 of taps.hex. Reader 1, whose
  // events all fall in valid gaps, must match the model exactly.
  task automatic check_end_taps();
    logic [31:0] data;
    logic [15:0] expected;
    int          tolerance;
    int          worst;
    for (int reader = 0; reader < 2; reader++) begin
      worst = 0;
      tolerance = traffic_disables && reader == 0 ? TOL_TAP : 0;
      for (int i = 0; i < EQ_TAPS; i++) begin
        read_reg(ch_addr(reader, O_EQ_TAP + i), data);
        expected = taps_expected[taps_count + reader][16 * i +: 16];
        if (distance(data[15:0] ^ 16'h8000, expected ^ 16'h8000) > worst) worst = distance(data[15:0] ^ 16'h8000, expected ^ 16'h8000);
        if (distance(data[15:0] ^ 16'h8000, expected ^ 16'h8000) > tolerance || data[31:16] !== {16{data[15]}})
          fail($sformatf("reader %0d EQ_TAP%0d at the end: expected %0d, got %0d", reader, i, $signed(expected), $signed(data)));
      end
      $display("NOTE reader %0d taps at the end: largest difference from the model %0d", reader, worst);
    end
  endtask

  // The model's taps of reader 0 at its last disable must have left the written start set by more than
  // twice the tolerance when adaptation is on, so that the tap checks see adaptation and not a held set.
  task automatic check_taps_moved();
    logic [15:0] start [EQ_TAPS];
    logic [15:0] last;
    int          moved = 0;
    for (int i = 0; i < EQ_TAPS; i++) start[i] = i == (EQ_TAPS - 1) / 2 ? 16'd4096 : 16'd0;
    for (int k = 0; k < cfg_count; k++)
      for (int i = 0; i < EQ_TAPS; i++)
        if (cfg[k][43:32] == ch_addr(0, O_EQ_TAP + i)) start[i] = cfg[k][15:0];
    for (int i = 0; i < EQ_TAPS; i++) begin
      last = taps_expected[taps_count - 1][16 * i +: 16];
      if (distance(last ^ 16'h8000, start[i] ^ 16'h8000) > moved) moved = distance(last ^ 16'h8000, start[i] ^ 16'h8000);
    end
    $display("NOTE reader 0 taps of the model at the last disable: %0d from the start set", moved);
    if (moved <= 2 * TOL_TAP)
      fail($sformatf("the model's taps of reader 0 move by %0d from the start set, not more than %0d", moved, 2 * TOL_TAP));
  endtask

  function automatic int last_sample(int reader, int latest);
    int c = latest;
    while (c > 0 && !stim[c][reader ? 22 : 10]) c--;
    return c;
  endfunction

  // Called as the reader's last sample before its pause is driven. The FIFO writes it at the second
  // clk_adc edge, and the read side can take it after four more core edges. The core clock stops there and
  // restarts once the disabling write has crossed into the bridge, so the sample reaches the timing loop at
  // the fourth core edge after the restart, the edge that clears the enable. Its interpolation step then
  // waits behind the closed clock gate until the channel comes back.
  task automatic in_step_disable(int reader, int last);
    logic [31:0] data;
    port_get();
    if (adc_cycle != last) fail($sformatf("disable of reader %0d started at adc cycle %0d, after its sample of cycle %0d",
                                          reader, adc_cycle, last));
    repeat (2) @(posedge clk_adc);
    repeat (4) @(posedge clk_core);
    core_clock_held = 1;
    @(negedge clk_reg);
    raise_request(1, A_CONFIG, config_shadow & ~(32'h1 << reader));
    repeat (3) @(posedge clk_reg);
    core_clock_held = 0;
    complete_access(data);
    note_write(A_CONFIG, config_shadow & ~(32'h1 << reader));
    expect_quiet(last + 1, adc_cycle + EVENT_QUIET, "around the disable", 2'b01 << reader);
    port_put();
  endtask

  task automatic reg_reset_event(int length);
    logic [31:0] data;
    port_get();
    scratch_value = 32'h5C00_0000 + reg_resets_done;
    if (reg_resets_done % 2 == 0) begin
      // reset while the acknowledge of a write is high
      @(negedge clk_reg);
      raise_request(1, A_SCRATCH, scratch_value);
      wait_ack(1'b1, "write before rst_reg_n");
      #(real'(rand_range(1, 390)) / 10.0);
      rst_reg_n = 0;
      #1;
      reg_req = 0;
    end else begin
      // reset with the port idle; a request raised during it is ignored
      write_reg(A_SCRATCH, scratch_value);
      #(real'(rand_range(1, 390)) / 10.0);
      rst_reg_n = 0;
      @(negedge clk_reg);
      raise_request(1, A_SCRATCH, 32'hDEAD_0000);
      requests--;
      repeat (2) @(posedge clk_reg);
      @(negedge clk_reg);
      reg_req = 0;
    end
    #(real'(length) * ADC_PERIOD);

    // a request in the first clk_reg cycle after the reset
    release_with_request(2, 0, A_SCRATCH, 0);
    complete_access(data);
    if (data !== scratch_value)
      fail($sformatf("SCRATCH read in the first cycle after rst_reg_n: expected %h, got %h", scratch_value, data));
    expect_reg(A_ID, ID_VALUE, "ID after rst_reg_n");
    write_reg(A_SCRATCH, ~scratch_value);
    expect_reg(A_SCRATCH, ~scratch_value, "SCRATCH after rst_reg_n");
    reg_resets_done++;
    port_put();
  endtask

  task automatic play_events();
    for (int i = 0; i < event_count; i++) begin
      int cycle  = int'(event_list[i][63:32]);
      int hold   = int'(event_list[i][31:28]);
      int kind   = int'(event_list[i][27:24]);
      int reader = int'(event_list[i][23:16]) & 1;
      int length = int'(event_list[i][15:0]);
      int last   = last_sample(reader, cycle - EVENT_QUIET);
      wait_adc(kind == 4 && hold > 0 ? last : cycle);
      $display("EVENT at adc cycle %0d (%t): kind %0d reader %0d length %0d hold %0d", adc_cycle, $realtime, kind, reader,
               length, hold);
      case (kind)
        1: begin
          if (interval_checks)
            for (int ch = 0; ch < 2; ch++) close_interval(ch, $sformatf("the ADC reset at adc cycle %0d", cycle));
          if (hold > 0) held_adc_reset_event(length, hold);
          else adc_reset_event(length);
        end
        2: core_reset_event(cycle, length);
        3: reg_reset_event(length);
        4, 5: begin
          if (hold > 0) begin
            in_step_disable(reader, last);
          end else begin
            port_get();
            write_reg(A_CONFIG, kind == 4 ? (config_shadow & ~(32'h1 << reader)) : (config_shadow | (32'h1 << reader)));
            if (!traffic_disables)
              expect_quiet(cycle - EVENT_QUIET, adc_cycle + EVENT_QUIET, kind == 4 ? "around the disable" : "around the enable",
                           2'b01 << reader);
            if (kind == 4 && taps_count > 0) check_taps(reader);
            if (kind == 4 && interval_checks) close_interval(reader, $sformatf("the disable at adc cycle %0d", cycle));
            port_put();
          end
        end
        6, 7: begin
          port_get();
          write_reg(ch_addr(reader, O_CONTROL), kind == 6 ? (control_shadow[reader] | 32'h8) : (control_shadow[reader] & ~32'h8));
          port_put();
        end
        default: fail($sformatf("events.hex entry %0d has unknown kind %0d", i, kind));
      endcase
    end
  endtask

  function automatic logic [31:0] cfg_value(logic [11:0] addr, logic [31:0] reset_value);
    logic [31:0] value = reset_value;
    for (int i = 0; i < cfg_count; i++) if (cfg[i][43:32] == addr) value = cfg[i][31:0];
    return value;
  endfunction

  // MEMORY CHECKS
  function automatic int frame_of_seq(int ch, int seq);
    for (int i = frame_count[ch] - 1; i >= 0; i--)
      if (int'(frame_entry(ch, i)[43:32]) == seq) return i;
    return -1;
  endfunction

  // compares words first..last of a frame buffer with the model's samples, inside the frame only
  task automatic check_buffer(int ch, int buffer, int seq, int first, int last);
    int          frame = frame_of_seq(ch, seq);
    int          start, length, words;
    logic [31:0] data, expected;
    if (frame < 0) begin
      fail($sformatf("reader %0d buffer %0d tag %0d: no such frame in frames%0d.hex", ch, buffer, seq, ch));
      return;
    end
    start  = int'(frame_entry(ch, frame)[31:16]);
    length = int'(frame_entry(ch, frame)[15:0]);

    // the grid index wraps at 2^16, and a checked frame lies within the last 2^16 samples of the case
    while (start + 'h10000 < z_count[ch]) start += 'h10000;
    words  = (length > 1024 ? 1024 : length) / 2;
    if (last >= words) last = words - 1;
    for (int w = first; w <= last; w++) begin
      int m = start + 2 * w;
      if (m + 1 >= z_count[ch]) begin
        fail($sformatf("reader %0d frame %0d word %0d lies beyond z%0d.hex", ch, seq, w, ch));
        return;
      end
      expected = {z_sample(ch, m + 1), z_sample(ch, m)};
      read_reg(buffer_addr(ch, buffer, w), data);
      if (data !== expected) begin
        fail($sformatf("reader %0d buffer %0d (frame %0d, F %0d) word %0d: expected %h, got %h",
                       ch, buffer, seq, start, w, expected, data));
        return;
      end
    end
    $display("NOTE reader %0d buffer %0d frame %0d words %0d..%0d match", ch, buffer, seq, first, last);
  endtask

  // compares the newest history slots with the records made since the last core reset
  task automatic check_history(int ch, int depth);
    logic [31:0] low, high, pointer;
    logic [63:0] got, expected;
    int          count = made[ch];
    read_reg(ch_addr(ch, O_HISTORY_PTR), pointer);
    if (pointer !== 32'(count % HISTORY_SLOTS))
      fail($sformatf("HISTORY_PTR%0d: expected %0d after %0d records, got %0d", ch, count % HISTORY_SLOTS, count, pointer));
    if (depth > HISTORY_SLOTS) depth = HISTORY_SLOTS;
    if (depth > count) depth = count;
    for (int k = count - depth; k < count; k++) begin
      int slot = k % HISTORY_SLOTS;
      read_reg(history_addr(ch, 2 * slot), low);
      read_reg(history_addr(ch, 2 * slot + 1), high);
      got = {high, low};
      expected = made_record[ch][k];
      if (made_exact[ch][k] ? !record_matches(expected, 0, got, drop_mode)
                            : !record_matches(expected, made_class[ch][k], got, 1)) begin
        fail($sformatf("reader %0d history slot %0d (record %0d since reset): expected %h, got %h", ch, slot, k, expected, got));
        return;
      end
    end
    $display("NOTE reader %0d history: %0d newest of %0d records match", ch, depth, count);
  endtask

  task automatic read_buffer_tags(int ch, output int tag0, output bit valid0, output int tag1, output bit valid1);
    logic [31:0] data;
    read_reg(ch_addr(ch, O_BUFFER_TAGS), data);
    if (data[15:13] != 0 || data[31:29] != 0) fail($sformatf("BUFFER_TAGS%0d reserved bits set: %h", ch, data));
    tag0 = int'(data[11:0]);
    valid0 = data[12];
    tag1 = int'(data[27:16]);
    valid1 = data[28];
  endtask

  // FINAL CHECKS
  task automatic drain();
    int start = core_cycle;
    wait (stimulus_done);
    while ((expect_ptr[0] < expect_count[0] || expect_ptr[1] < expect_count[1]) && core_cycle - start < DRAIN_TIMEOUT)
      @(posedge clk_core);
    for (int ch = 0; ch < 2; ch++)
      if (expect_ptr[ch] < expect_count[ch])
        fail($sformatf("reader %0d: %0d of %0d records received; first missing #%0d %h (class %0d)", ch,
                       expect_ptr[ch], expect_count[ch], expect_ptr[ch], expected_record(ch, expect_ptr[ch]),
                       expected_class(ch, expect_ptr[ch])));
    repeat (2000) @(posedge clk_core);
    $display("NOTE records: reader 0 %0d received, %0d dropped; reader 1 %0d received, %0d dropped",
             received[0], dropped[0], received[1], dropped[1]);
  endtask

  bit check_tags = 1;
  int history_depth = 16;

  task automatic final_checks();
    logic [31:0] data, status;
    int tag0, tag1;
    bit valid0, valid1;
    port_get();
    if (acknowledges != requests) fail($sformatf("%0d register requests raised, %0d acknowledged", requests, acknowledges));
    expect_reg(A_ID, ID_VALUE, "ID");
    read_reg(A_STATUS, status);
    for (int ch = 0; ch < 2; ch++) begin
      logic [31:0] sequence_number, tags;
      read_reg(ch_addr(ch, O_FRAME_SEQ), sequence_number);
      read_reg(ch_addr(ch, O_BUFFER_TAGS), tags);
      read_reg(ch_addr(ch, O_CH_STATUS), data);
      $display("NOTE reader %0d at the end: CH_STATUS %h, FRAME_SEQ %h, BUFFER_TAGS %h", ch, data, sequence_number, tags);
      if (data[0] !== status[ch]) fail($sformatf("STATUS bit %0d is %b, CH_STATUS%0d lock is %b", ch, status[ch], ch, data[0]));
      if (int'(lock_end[ch][27:0]) >= LOCK_HELD) begin
        if (data[0] !== lock_end[ch][28] || status[ch] !== lock_end[ch][28])
          fail($sformatf("reader %0d lock at the end: STATUS %b, CH_STATUS %b, model %b for its last %0d grid samples",
                         ch, status[ch], data[0], lock_end[ch][28], lock_end[ch][27:0]));
      end else
        $display("NOTE reader %0d: lock bit not checked at the end, the model's has held %0d grid samples", ch, lock_end[ch][27:0]);
      if (last_frame_seq[ch] >= 0) expect_reg(ch_addr(ch, O_FRAME_SEQ), 32'(last_frame_seq[ch]), "FRAME_SEQ");
      if (!drop_mode) expect_reg(A_LINK_DROP0 + 12'(ch), 0, "LINK_DROP");
      read_reg(ch_addr(ch, O_SAMPLE_COUNT), data);
      $display("NOTE reader %0d: %0d valid samples while enabled since the last core reset, %0d taken", ch, valid_samples[ch], data);
      // a write in traffic takes effect a few samples after the bench's count moves
      if (data !== 32'(valid_samples[ch]) && !traffic_disables)
        fail($sformatf("SAMPLE_COUNT%0d: expected every valid sample taken while enabled, %0d, got %0d", ch, valid_samples[ch], data));
      if (check_tags && last_frame_seq[ch] >= 0) begin
        int last = last_frame_seq[ch];
        int other;
        read_buffer_tags(ch, tag0, valid0, tag1, valid1);
        other = tag0 == last ? tag1 : tag0;
        if (!valid0 || !valid1 || (tag0 != last && tag1 != last) ||
            (other != ((last + 1) & 'hFFF) && other != ((last - 1) & 'hFFF)))
          fail($sformatf("BUFFER_TAGS%0d: tags %0d/%b and %0d/%b, last frame record %0d", ch, tag0, valid0, tag1, valid1, last));
        else if (frame_of_seq(ch, last) >= 0 && !traffic_disables)
          check_buffer(ch, tag0 == last ? 0 : 1, last, 0, 15);
      end
      check_history(ch, history_depth);
    end
    port_put();
  endtask

  // TESTS
  task automatic test_workload();
    logic [31:0] first [2], last [2];
    int          first_cycle [2], last_cycle [2];
    real         rate, lowest = 1.0e9;
    wait_adc(200);
    port_get();
    for (int ch = 0; ch < 2; ch++) begin
      read_reg(ch_addr(ch, O_SAMPLE_COUNT), first[ch]);
      first_cycle[ch] = core_cycle;
    end
    port_put();
    wait_adc(20600);
    port_get();
    for (int ch = 0; ch < 2; ch++) begin
      read_reg(ch_addr(ch, O_SAMPLE_COUNT), last[ch]);
      last_cycle[ch] = core_cycle;
    end
    port_put();
    for (int ch = 0; ch < 2; ch++) begin
      rate = real'(last[ch] - first[ch]) * 1000.0 / real'(last_cycle[ch] - first_cycle[ch]);
      $display("NOTE reader %0d: %0d samples in %0d core cycles", ch, last[ch] - first[ch], last_cycle[ch] - first_cycle[ch]);
      if (last_cycle[ch] - first_cycle[ch] < 40000) fail("sample-rate window shorter than 40,000 core cycles");
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE samples_per_kcycle %0.2f", lowest);
    if (lowest < 499.0) fail($sformatf("%0.2f samples per 1000 core cycles, below 499", lowest));
  endtask

  task automatic after_link();
    if (drop_mode) begin
      port_get();
      for (int ch = 0; ch < 2; ch++) begin
        if (dropped[ch] == 0) fail($sformatf("reader %0d: the long stall dropped no record", ch));
        expect_reg(A_LINK_DROP0 + 12'(ch), 32'(dropped[ch] > 65535 ? 65535 : dropped[ch]), "LINK_DROP after the stall");
        write_reg(A_LINK_DROP0 + 12'(ch), 32'h1);
        expect_reg(A_LINK_DROP0 + 12'(ch), 0, "LINK_DROP after a write");
      end
      port_put();
    end
  endtask

  task automatic test_disable();
    logic [31:0] data, count;
    int tag0, tag1, complete;
    bit valid0, valid1;

    // the gap bit is cleared first so that the re-enable must set it again
    wait_adc(4000);
    port_get();
    write_reg(ch_addr(1, O_CH_STATUS), 32'h2);
    read_reg(ch_addr(1, O_CH_STATUS), data);
    if (data[1] !== 1'b0) fail($sformatf("CH_STATUS1 gap bit not cleared by a write of 1: %h", data));
    port_put();

    wait_adc(5400);
    port_get();
    expect_reg(A_CONFIG, 32'h1, "CONFIG with reader 1 disabled");
    read_reg(ch_addr(1, O_SAMPLE_COUNT), count);
    expect_reg(ch_addr(1, O_CONTROL), control_shadow[1], "CH_CONTROL1 while disabled");
    expect_reg(ch_addr(1, O_STEP), cfg_value(ch_addr(1, O_STEP), 32'h4000_0000), "STEP1 while disabled");
    expect_reg(ch_addr(1, O_GAIN), cfg_value(ch_addr(1, O_GAIN), 32), "GAIN1 while disabled");
    expect_reg(ch_addr(1, O_EQ_LEVEL), cfg_value(ch_addr(1, O_EQ_LEVEL), channel_fields[8].reset_value), "EQ_LEVEL1 while disabled");
    if (last_frame_seq[1] < 0) fail("no frame record of reader 1 before the disable");
    else expect_reg(ch_addr(1, O_FRAME_SEQ), 32'(last_frame_seq[1]), "FRAME_SEQ1 while disabled");
    check_history(1, 8);

    // the complete frame is the one whose record has been received
    read_buffer_tags(1, tag0, valid0, tag1, valid1);
    complete = last_frame_seq[1];
    if (!(valid0 && tag0 == complete) && !(valid1 && tag1 == complete))
      fail($sformatf("BUFFER_TAGS1 while disabled: %0d/%b %0d/%b, last frame record %0d", tag0, valid0, tag1, valid1, complete));
    else begin
      int buffer = (valid0 && tag0 == complete) ? 0 : 1;
      check_buffer(1, buffer, complete, 0, 63);
      check_buffer(1, buffer, complete, 440, 511);
      // memory windows ignore writes
      write_reg(buffer_addr(1, buffer, 1), 32'hFFFF_FFFF);
      write_reg(history_addr(1, 0), 32'hFFFF_FFFF);
      check_buffer(1, buffer, complete, 0, 3);
    end
    check_history(1, 8);
    expect_reg(ch_addr(1, O_SAMPLE_COUNT), count, "SAMPLE_COUNT1 unchanged while disabled");
    port_put();

    wait_adc(8600);
    port_get();
    expect_reg(ch_addr(1, O_SAMPLE_COUNT), count, "SAMPLE_COUNT1 unchanged while disabled");
    port_put();

    wait_adc(9300);
    valid_after_mark[1] = 0;
    port_get();
    read_reg(ch_addr(1, O_CH_STATUS), data);
    if (data[1] !== 1'b1) fail($sformatf("CH_STATUS1 gap bit not set after the re-enable: %h", data));
    read_reg(ch_addr(1, O_SAMPLE_COUNT), data);
    if (data == count) fail("SAMPLE_COUNT1 still unchanged after the re-enable");
    port_put();
  endtask

  // rst_core_n at each phase of a register access, before the stimulus
  task automatic core_reset_phases();
    logic [31:0] data, expected;
    port_get();

    // request raised just before the reset, too late for the core side to see it
    write_reg(A_SCRATCH, 32'h1111_0001);
    @(negedge clk_reg);
    raise_request(1, A_SCRATCH, 32'h2222_0002);
    #2;
    rst_core_n = 0;
    repeat (10) begin
      @(posedge clk_reg);
      if (reg_ack) fail("reg_ack during rst_core_n for a request raised as it began");
    end
    #(real'(rand_range(0, 390)) / 10.0);
    rst_core_n = 1;
    complete_access(data);
    expect_reg(A_SCRATCH, 32'h2222_0002, "SCRATCH written by a request held off by rst_core_n");
    expect_reg(A_ID, ID_VALUE, "ID");

    // request raised during the reset
    @(negedge clk_reg);
    rst_core_n = 0;
    @(negedge clk_reg);
    raise_request(0, A_ID, 0);
    repeat (8) begin
      @(posedge clk_reg);
      if (reg_ack) fail("reg_ack during rst_core_n");
    end
    #(real'(rand_range(0, 390)) / 10.0);
    rst_core_n = 1;
    complete_access(data);
    if (data !== ID_VALUE) fail($sformatf("ID read raised during rst_core_n: got %h", data));
    expect_reg(A_SCRATCH, 0, "SCRATCH reset value");
    expect_reg(ch_addr(0, O_GAIN), 32, "GAIN0 reset value");

    // reset with the acknowledge high, ending while the request is still high
    write_reg(A_SCRATCH, 32'h3333_0003);
    write_reg(ch_addr(0, O_GAIN), 32'h55);
    @(negedge clk_reg);
    raise_request(0, A_SCRATCH, 0);
    wait_ack(1'b1, "read before rst_core_n");
    if (reg_rdata !== 32'h3333_0003) fail($sformatf("SCRATCH read before rst_core_n: got %h", reg_rdata));
    #(real'(rand_range(1, 390)) / 10.0);
    rst_core_n = 0;
    repeat (10) @(posedge clk_core);
    rst_core_n = 1;
    repeat (6) @(posedge clk_reg);
    @(negedge clk_reg);
    reg_req = 0;
    wait_ack(1'b0, "release after rst_core_n");
    expect_reg(ch_addr(0, O_GAIN), 32, "GAIN0 after a reset with the acknowledge high");
    expect_reg(A_ID, ID_VALUE, "ID after a reset with the acknowledge high");
    expect_reg(A_SCRATCH, 0, "SCRATCH after a reset with the acknowledge high");

    // a write acknowledged before the reset must not be carried out again after it
    @(negedge clk_reg);
    raise_request(1, A_SCRATCH, 32'h3535_0035);
    wait_ack(1'b1, "write before rst_core_n");
    #(real'(rand_range(1, 390)) / 10.0);
    rst_core_n = 0;
    repeat (10) @(posedge clk_core);
    rst_core_n = 1;
    repeat (6) @(posedge clk_reg);
    @(negedge clk_reg);
    reg_req = 0;
    wait_ack(1'b0, "release after rst_core_n");
    expect_reg(A_SCRATCH, 0, "SCRATCH after a write acknowledged before rst_core_n");
    expect_reg(A_ID, ID_VALUE, "ID after a write acknowledged before rst_core_n");

    // reset while the acknowledge falls, then a request in the first cycle after it
    write_reg(A_SCRATCH, 32'h4444_0004);
    write_reg(ch_addr(1, O_GAIN), 32'h66);
    @(negedge clk_reg);
    raise_request(0, A_SCRATCH, 0);
    wait_ack(1'b1, "read before rst_core_n");
    if (reg_rdata !== 32'h4444_0004) fail($sformatf("SCRATCH read before rst_core_n: got %h", reg_rdata));
    @(negedge clk_reg);
    reg_req = 0;
    #(real'(rand_range(1, 150)) / 10.0);
    rst_core_n = 0;
    repeat (12) @(posedge clk_core);
    @(negedge clk_reg);
    rst_core_n = 1;
    if (reg_ack !== 1'b0) wait_ack(1'b0, "release during rst_core_n");
    raise_request(0, ch_addr(1, O_GAIN), 0);
    complete_access(data);
    if (data !== 32) fail($sformatf("GAIN1 read in the first cycle after rst_core_n: expected 32, got %h", data));
    expect_reg(A_ID, ID_VALUE, "ID after a reset while the acknowledge falls");
    expect_reg(A_SCRATCH, 0, "SCRATCH after a reset while the acknowledge falls");

    // Reset while a history read is with the channel, stepping the reset through the access. The
    // memory keeps its word through the reset, so each read returns it once, before or after.
    read_reg(history_addr(0, 5), expected);
    for (int delay = 50; delay <= 170; delay += 5) begin
      @(negedge clk_reg);
      raise_request(0, history_addr(0, 5), 0);
      #(real'(delay));
      rst_core_n = 0;
      repeat (3) @(posedge clk_core);
      rst_core_n = 1;
      complete_access(data);
      if (data !== expected)
        fail($sformatf("history read with rst_core_n %0d ns after the request: expected %h, got %h", delay, expected, data));
    end
    port_put();
  endtask

  task automatic test_core_reset();
    wait_adc(6000);
    port_get();
    write_reg(A_SCRATCH, 32'h7777_0007);
    port_put();
  endtask

  task automatic test_adc_reset();
    logic [31:0] data;
    int done;
    wait_adc(3000);
    port_get();
    for (int ch = 0; ch < 2; ch++) begin
      write_reg(ch_addr(ch, O_CH_STATUS), 32'h2);
      read_reg(ch_addr(ch, O_CH_STATUS), data);
      if (data[1] !== 1'b0) fail($sformatf("CH_STATUS%0d gap bit not cleared: %h", ch, data));
    end
    port_put();

    // the gap bit is set by every ADC reset
    for (int k = 0; k < event_count; k++) begin
      if (int'(event_list[k][27:24]) != 1) continue;
      wait_adc(int'(event_list[k][63:32]) + int'(event_list[k][15:0]) + 200);
      port_get();
      for (int ch = 0; ch < 2; ch++) begin
        read_reg(ch_addr(ch, O_CH_STATUS), data);
        if (data[1] !== 1'b1) fail($sformatf("CH_STATUS%0d gap bit not set after rst_adc_n: %h", ch, data));
        write_reg(ch_addr(ch, O_CH_STATUS), 32'h2);
        read_reg(ch_addr(ch, O_CH_STATUS), data);
        if (data[1] !== 1'b0) fail($sformatf("CH_STATUS%0d gap bit not cleared: %h", ch, data));
      end
      port_put();
    end
  endtask

  // Reads of the history race the record writes of the same SRAM. The newest record received is
  // already stored, so every read of its slot must return it, whatever is written beside it. The
  // reads stay on one channel for half the time, so that they come often enough to meet its writes.
  task automatic poll_history(int last_cycle);
    logic [31:0] data, expected;
    int first_cycle = adc_cycle, reads = 0;
    while (adc_cycle < last_cycle) begin
      int ch, count, word;
      ch = adc_cycle < (first_cycle + last_cycle) / 2 ? 0 : 1;
      count = made[ch];
      if (count == 0 || count > REC_MAX) begin
        @(negedge clk_reg);
        continue;
      end
      word = reads % 2;
      port_get();
      read_reg(history_addr(ch, 2 * ((count - 1) % HISTORY_SLOTS) + word), data);
      port_put();
      expected = word ? made_record[ch][count - 1][63:32] : made_record[ch][count - 1][31:0];
      if (data !== expected)
        fail($sformatf("reader %0d history word %0d of record %0d during traffic: expected %h, got %h", ch, word,
                       count - 1, expected, data));
      reads++;
    end
    $display("NOTE %0d history reads during traffic", reads);
  endtask

  task automatic test_freeze();
    int tag0, tag1, again0, again1, newer, older;
    bit valid0, valid1, still0, still1;
    logic [31:0] data;
    int freeze_at = -1, unfreeze_at = -1;
    for (int k = 0; k < event_count; k++) begin
      if (int'(event_list[k][27:24]) == 6) freeze_at = int'(event_list[k][63:32]);
      if (int'(event_list[k][27:24]) == 7) unfreeze_at = int'(event_list[k][63:32]);
    end
    if (freeze_at < 0 || unfreeze_at < 0) begin
      fail("freeze case without freeze and unfreeze events");
      return;
    end

    // freeze acts at the next frame start; after one more frame every record is unrefined
    wait_adc(freeze_at + 1500);
    require_unrefined[0] = 1;
    port_get();
    expect_reg(ch_addr(0, O_CONTROL), control_shadow[0], "CH_CONTROL0 with freeze set");
    read_buffer_tags(0, tag0, valid0, tag1, valid1);
    if (!valid0 || !valid1) begin
      fail($sformatf("BUFFER_TAGS0 while frozen: %0d/%b %0d/%b", tag0, valid0, tag1, valid1));
      port_put();
      return;
    end
    newer = ((tag1 - tag0) & 'hFFF) == 1 ? 1 : 0;
    older = 1 - newer;
    check_buffer(0, newer, newer == 1 ? tag1 : tag0, 0, 511);
    check_buffer(0, older, older == 1 ? tag1 : tag0, 0, 63);
    port_put();

    wait_adc(unfreeze_at - 800);
    port_get();
    read_buffer_tags(0, again0, still0, again1, still1);
    if (again0 != tag0 || again1 != tag1 || !still0 || !still1)
      fail($sformatf("BUFFER_TAGS0 changed while frozen: %0d %0d, then %0d/%b %0d/%b", tag0, tag1, again0, still0, again1, still1));
    check_buffer(0, newer, newer == 1 ? tag1 : tag0, 0, 15);
    check_buffer(0, older, older == 1 ? tag1 : tag0, 0, 15);
    port_put();
    require_unrefined[0] = 0;

    wait_adc(unfreeze_at + 10);
    refined_frames[0] = 0;
  endtask

  // The grid stays spatial while the velocity follows the tape, so the last valid frames over the
  // first ones give the step ratio of the ramp. Three frames on each side smooth the loop's phase steps.
  task automatic after_speed_change();
    for (int ch = 0; ch < 2; ch++) begin
      int  count = valid_frames[ch] > REC_MAX ? REC_MAX : valid_frames[ch];
      int  settled = 0;
      real first = 0.0, last = 0.0, expected, measured;
      if (speed_ratio[ch] == 0) begin
        fail($sformatf("reader %0d has no speed change in meta.hex", ch));
        continue;
      end
      if (count < 6) begin
        fail($sformatf("reader %0d: %0d valid frame records, at least 6 needed for the velocity ratio", ch, count));
        continue;
      end
      for (int i = 0; i < 3; i++) begin
        first += real'(valid_velocity[ch][i]);
        last  += real'(valid_velocity[ch][count - 3 + i]);
      end
      for (int i = 0; i < count; i++)
        if (((valid_seq[ch][i] - settled_seq[ch]) & 'hFFF) < 'h800) settled++;
      expected = real'(speed_ratio[ch]) / 65536.0;
      measured = last / first;
      $display("NOTE reader %0d: velocity %0.1f at the start, %0.1f at the end, ratio %0.5f against a step ratio of %0.5f; %0d valid frames after the ramp",
               ch, first / 3.0, last / 3.0, measured, expected, settled);
      if (measured > expected * 1.005 || measured < expected * 0.995)
        fail($sformatf("reader %0d: velocity ratio %0.5f is not within 0.5%% of the step ratio %0.5f", ch, measured, expected));
      if (settled < 3)
        fail($sformatf("reader %0d: %0d valid frame records after the ramp (from frame %0d), fewer than the three the ratio takes", ch, settled, settled_seq[ch]));
    end
  endtask

  // the record of the frame with this sequence number among those made since the last core reset
  function automatic bit frame_record_made(int ch, int seq, bit valid);
    for (int k = 0; k < made[ch] && k < REC_MAX; k++)
      if (made_exact[ch][k] && made_record[ch][k][63:62] == 2'b01 && int'(made_record[ch][k][55:44]) == seq &&
          made_record[ch][k][60] == !valid) return 1;
    return 0;
  endfunction

  // A replayed D burst closes a frame of about 100 grid samples while the record of the frame before it
  // is still being made. Its record must still come, invalid and with its own sequence number.
  function automatic void check_short_frames(int ch);
    int short_frames = 0;
    for (int i = 0; i < frame_count[ch]; i++) begin
      logic [47:0] entry = frame_entry(ch, i);
      if (int'(entry[15:0]) >= 200) continue;
      short_frames++;
      if (!frame_record_made(ch, int'(entry[43:32]), 0))
        fail($sformatf("reader %0d: no invalid record of frame %0d, %0d grid samples long", ch, int'(entry[43:32]), int'(entry[15:0])));
    end
    if (short_frames == 0) fail($sformatf("reader %0d: the case holds no frame shorter than 200 grid samples", ch));
  endfunction

  // A late D burst puts the frame start right after a stripe, where the loop corrects its phase, so the
  // period of such a frame depends on taking the time stamps of the frame-start samples themselves.
  function automatic void check_starts_after_stripes(int ch);
    int half = int'(cfg_value(ch_addr(ch, O_EQ_LEVEL), channel_fields[8].reset_value)) >> 1;
    int placed = 0;
    for (int i = 0; i < frame_count[ch]; i++) begin
      logic [47:0] entry = frame_entry(ch, i);
      int start = int'(entry[31:16]);
      bit near = 0;
      while (start + 'h10000 < z_count[ch]) start += 'h10000;
      for (int m = start - 4; m < start; m++)
        if (m >= 0 && m < z_count[ch] && (int'($signed(z_sample(ch, m))) > half || int'($signed(z_sample(ch, m))) < -half)) near = 1;
      if (near && frame_record_made(ch, int'(entry[43:32]), 1)) placed++;
    end
    $display("NOTE reader %0d: %0d valid frames start within 4 grid samples after a stripe", ch, placed);
    if (placed < 20) fail($sformatf("reader %0d: %0d valid frames start within 4 grid samples after a stripe, the case needs 20", ch, placed));
  endfunction

  // checks of the scenario itself, so that a run cannot pass without showing its point
  task automatic after_checks();
    case (test_name)
      "link_random", "link_toggle": after_link();
      "disable":
        if (valid_after_mark[1] == 0) fail("no valid frame record of reader 1 after the re-enable");
      "core_reset", "adc_reset", "adc_boundary":
        for (int ch = 0; ch < 2; ch++) begin
          if (valid_after_mark[ch] == 0) fail($sformatf("no valid frame record of reader %0d after the last reset", ch));
          if (invalid_frames[ch] < adc_resets_done)
            fail($sformatf("reader %0d: %0d invalid frame records for %0d ADC resets mid-frame", ch, invalid_frames[ch], adc_resets_done));
        end
      "freeze":
        if (refined_frames[0] == 0) fail("no refined frame record of reader 0 after the freeze ends");
      "lpos": begin
        if (lpos_received[0] == 0) fail("no LPOS record of reader 0");
        if (invalid_frames[1] == 0) fail("no invalid frame record of reader 1 after its phase jump");
        for (int ch = 0; ch < 2; ch++) begin
          check_short_frames(ch);
          check_starts_after_stripes(ch);
        end
      end
      "workload":
        for (int ch = 0; ch < 2; ch++)
          if (valid_frames[ch] == 0 || refined_frames[ch] == 0) fail($sformatf("no valid refined frame record of reader %0d", ch));
      "adapt_disable": begin
        for (int ch = 0; ch < 2; ch++) close_interval(ch, "the end of the run");
        if (intervals_closed[0] < 16) fail($sformatf("reader 0: %0d event intervals, the case needs at least 16", intervals_closed[0]));
        if (taps_read < 15) fail($sformatf("%0d tap sets read back, the case needs at least 15 disables", taps_read));
        if (taps_count > 0) begin
          check_end_taps();
          if (control_shadow[0] & 32'h4) check_taps_moved();
        end
      end
      "speed_slip":
        for (int ch = 0; ch < 2; ch++) begin
          if (truth_checked[ch] == 0) fail($sformatf("reader %0d: no valid frame record checked against the pattern", ch));
          if (((last_frame_seq[ch] - settled_seq[ch]) & 'hFFF) >= 'h800)
            fail($sformatf("reader %0d: frame records end at %0d, before the ramp ends at frame %0d", ch, last_frame_seq[ch], settled_seq[ch]));
        end
      default: ;
    endcase

    // a case with true values is held to them instead, since its ramp need not be followed
    if ((speed_ratio[0] != 0 || speed_ratio[1] != 0) && !truth_present) after_speed_change();
  endtask

  // REGISTER MAP TEST
  function automatic logic [31:0] field_read(field_t f, logic [31:0] written);
    logic [31:0] value = written & f.mask;
    if (f.signed_field && written[f.width - 1]) value |= ~f.mask;
    return value;
  endfunction

  function automatic field_t make_field(int offset, logic [31:0] reset_value, int width, bit signed_field,
                                        logic [31:0] mask = 0);
    field_t f;
    f.offset = offset;
    f.reset_value = reset_value;
    f.width = width;
    f.signed_field = signed_field;
    f.mask = mask != 0 ? mask : (width >= 32 ? 32'hFFFF_FFFF : (32'h1 << width) - 1);
    return f;
  endfunction

  task automatic check_reset_values(string when);
    expect_reg(A_ID, ID_VALUE, {"ID ", when});
    expect_reg(A_CONFIG, 0, {"CONFIG ", when});
    expect_reg(A_STATUS, 0, {"STATUS ", when});
    expect_reg(A_SCRATCH, 0, {"SCRATCH ", when});
    expect_reg(A_LINK_DROP0, 0, {"LINK_DROP0 ", when});
    expect_reg(A_LINK_DROP0 + 1, 0, {"LINK_DROP1 ", when});
    for (int ch = 0; ch < 2; ch++) begin
      foreach (channel_fields[i])
        expect_reg(ch_addr(ch, channel_fields[i].offset), channel_fields[i].reset_value, {"channel register ", when});
      for (int offset = O_CH_STATUS; offset <= O_BUFFER_TAGS; offset++)
        expect_reg(ch_addr(ch, offset), 0, {"channel status register ", when});
      for (int i = 0; i < EQ_TAPS; i++)
        expect_reg(ch_addr(ch, O_EQ_TAP + i), i == (EQ_TAPS - 1) / 2 ? 32'd4096 : 32'd0, {"EQ_TAP ", when});
    end
  endtask

  task automatic test_regmap();
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
    logic [11:0] unmapped [16] = '{12'h006, 12'h007, 12'h03F, 12'h04F, 12'h058, 12'h07F, 12'h08F, 12'h098,
                                   12'h0C0, 12'h0FF, 12'h100, 12'h200, 12'h3FF, 12'hE00, 12'hEFF, 12'hFFF};
    logic [11:0] windows [12] = '{12'h400, 12'h5FF, 12'h600, 12'h7FF, 12'h800, 12'h9FF,
                                  12'hA00, 12'hBFF, 12'hC00, 12'hCFF, 12'hD00, 12'hDFF};
    logic [31:0] saved [12];
    logic [31:0] data;
    bit          early_ack = 0;
    port_get();
    check_reset_values("after reset");

    // every RW field with its width and sign
    foreach (patterns[p]) begin
      write_reg(A_SCRATCH, patterns[p]);
      expect_reg(A_SCRATCH, patterns[p], "SCRATCH");
      write_reg(A_CONFIG, patterns[p]);
      expect_reg(A_CONFIG, patterns[p] & 32'h3, "CONFIG");
      for (int ch = 0; ch < 2; ch++) begin
        foreach (channel_fields[i]) begin
          write_reg(ch_addr(ch, channel_fields[i].offset), patterns[p]);
          expect_reg(ch_addr(ch, channel_fields[i].offset), field_read(channel_fields[i], patterns[p]), "channel register");
        end
        for (int i = 0; i < EQ_TAPS; i++) begin
          write_reg(ch_addr(ch, O_EQ_TAP + i), patterns[p] ^ (32'h0000_8000 * (i % 2)));
          expect_reg(ch_addr(ch, O_EQ_TAP + i), field_read(make_field(0, 0, 16, 1), patterns[p] ^ (32'h0000_8000 * (i % 2))), "EQ_TAP");
        end
      end
    end
    write_reg(A_CONFIG, 0);

    // a distinct value in every RW register finds aliased decodes
    write_reg(A_SCRATCH, 32'h600D_CAFE);
    for (int ch = 0; ch < 2; ch++) begin
      foreach (channel_fields[i]) write_reg(ch_addr(ch, channel_fields[i].offset), 32'h1357_9BDF * (ch * 16 + i + 1));
      for (int i = 0; i < EQ_TAPS; i++) write_reg(ch_addr(ch, O_EQ_TAP + i), 32'h0000_1111 * (ch * 8 + i + 1));
    end

    // read-only registers, unmapped addresses and memory windows ignore writes
    foreach (windows[i]) read_reg(windows[i], saved[i]);
    write_reg(A_ID, 32'hFFFF_FFFF);
    write_reg(A_STATUS, 32'hFFFF_FFFF);
    for (int ch = 0; ch < 2; ch++)
      for (int offset = O_CH_STATUS; offset <= O_BUFFER_TAGS; offset++) write_reg(ch_addr(ch, offset), 32'hFFFF_FFFF);
    foreach (unmapped[i]) write_reg(unmapped[i], 32'hFFFF_FFFF);
    foreach (windows[i]) write_reg(windows[i], ~saved[i]);
    foreach (unmapped[i]) expect_reg(unmapped[i], 0, "unmapped address");
    foreach (windows[i]) expect_reg(windows[i], saved[i], "memory window after a write");
    expect_reg(A_ID, ID_VALUE, "ID after a write");
    expect_reg(A_STATUS, 0, "STATUS after a write");
    expect_reg(A_SCRATCH, 32'h600D_CAFE, "SCRATCH among the others");
    for (int ch = 0; ch < 2; ch++) begin
      for (int offset = O_CH_STATUS; offset <= O_BUFFER_TAGS; offset++)
        expect_reg(ch_addr(ch, offset), 0, "read-only channel register after a write");
      foreach (channel_fields[i])
        expect_reg(ch_addr(ch, channel_fields[i].offset), field_read(channel_fields[i], 32'h1357_9BDF * (ch * 16 + i + 1)), "channel register among the others");
      for (int i = 0; i < EQ_TAPS; i++)
        expect_reg(ch_addr(ch, O_EQ_TAP + i), field_read(make_field(0, 0, 16, 1), 32'h0000_1111 * (ch * 8 + i + 1)), "EQ_TAP among the others");
    end

    // a core reset brings every register back
    #(real'(rand_range(0, 390)) / 10.0);
    rst_core_n = 0;
    repeat (6) @(posedge clk_core);
    rst_core_n = 1;
    @(negedge clk_reg);
    raise_request(0, A_SCRATCH, 0);
    complete_access(data);
    if (data !== 0) fail($sformatf("SCRATCH read in the first cycle after rst_core_n: got %h", data));
    check_reset_values("after rst_core_n");

    // The core clock stops while an access completes, so the core side keeps its acknowledge high.
    // A request raised as soon as reg_ack falls must wait for it, and never take the old read data.
    write_reg(A_SCRATCH, 32'h0BAD_0001);
    @(negedge clk_reg);
    raise_request(0, A_SCRATCH, 0);
    wait_ack(1'b1, "read before the core clock stops");
    core_clock_held = 1;
    @(negedge clk_reg);
    reg_req = 0;
    wait_ack(1'b0, "release with the core clock stopped");
    @(negedge clk_reg);
    raise_request(0, A_ID, 0);
    repeat (12) begin
      @(posedge clk_reg);
      early_ack |= reg_ack;
    end
    if (early_ack) fail("reg_ack rose for a new request before the core side dropped its acknowledge");
    core_clock_held = 0;
    complete_access(data);
    if (data !== ID_VALUE) fail($sformatf("ID read after the core clock restarts: got %h", data));

    // a spell of scan shift with every reset held, then a normal reset
    rst_core_n = 0;
    rst_adc_n = 0;
    rst_reg_n = 0;
    test_mode = 1;
    scan_en = 1;
    repeat (40) begin
      @(negedge clk_core);
      scan_in = 10'(rand32());
    end
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    #100;
    rst_reg_n = 1;
    rst_adc_n = 1;
    rst_core_n = 1;
    repeat (8) @(posedge clk_reg);
    check_reset_values("after scan shift and reset");
    control_shadow = '{32'h6, 32'h6};
    config_shadow = 0;
    port_put();
  endtask

  // MAIN
  bit running = 0, events_done = 0, test_done = 0;

  initial begin
    wait (running);
    play_stimulus();
  end

  initial begin
    wait (running);
    play_events();
    events_done = 1;
  end

  initial begin
    wait (running);
    case (test_name)
      "workload":   test_workload();
      "disable":    test_disable();
      "core_reset": test_core_reset();
      "adc_reset", "adc_boundary": test_adc_reset();
      "freeze":     test_freeze();
      "stress":     poll_history(adc_cycles - 100);
      default: ;
    endcase
    test_done = 1;
  end

  initial begin
    string text;
    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("test=%s", text)) test_name = text;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("max_errors=%d", max_errors)) ;
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("period_ns=%f", core_period)) ;
    rng_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (rng_state == 0) rng_state = 1;

    channel_fields[0] = make_field(O_CONTROL,     32'h6,         4,  0);
    channel_fields[1] = make_field(O_OFFSET,      32'h0,         12, 1);
    channel_fields[2] = make_field(O_GAIN,        32'd32,        8,  0);
    channel_fields[3] = make_field(O_DC_SHIFT,    32'd8,         4,  0);
    channel_fields[4] = make_field(O_STEP,        32'h4000_0000, 32, 0);
    channel_fields[5] = make_field(O_LOOP_GAIN,   32'h0811,      13, 0, 32'h1F1F);
    channel_fields[6] = make_field(O_SLICE_THR,   32'd90,        11, 0);
    channel_fields[7] = make_field(O_LOCK_THR,    32'd192,       13, 0);
    channel_fields[8] = make_field(O_EQ_LEVEL,    32'd256,       15, 0);
    channel_fields[9] = make_field(O_EQ_MU_SHIFT, 32'd10,        5,  0);

    case (test_name)
      "workload":    case_dir = "tests/cases/workload";
      "link_toggle": case_dir = "tests/cases/link";
      "link_random": case_dir = "tests/cases/link";
      "disable":     case_dir = "tests/cases/disable";
      "core_reset":  case_dir = "tests/cases/core_reset";
      "adc_reset":   case_dir = "tests/cases/adc_reset";
      "reg_reset":   case_dir = "tests/cases/reg_reset";
      "freeze":      case_dir = "tests/cases/freeze";
      "lpos":        case_dir = "tests/cases/lpos";
      "regmap":      case_dir = "tests/cases/regmap";
      "stress":      case_dir = "tests/cases/stress";
      "speed_change": case_dir = "tests/cases/speed_change";
      "adc_boundary": case_dir = "tests/cases/adc_boundary";
      "adapt_disable": case_dir = "tests/cases/adapt_disable";
      "speed_slip":  case_dir = "tests/cases/speed_slip";
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase

    // a run may take another case than its test's own
    if ($value$plusargs("case=%s", text)) case_dir = {"tests/cases/", text};
    load_case();

    // link patterns: short stalls fill the queues without overflow, the long one overflows them
    if (test_name == "link_toggle") begin
      ready_mode = READY_TOGGLE;
      stall_from = '{3000, 11000, 0, 0};
      stall_to   = '{5600, 13600, 0, 0};
      stall_count = 2;
    end else if (test_name == "link_random") begin
      ready_mode = READY_RANDOM;
      drop_mode = 1;
      stall_from = '{3000, 8000, 0, 0};
      stall_to   = '{5600, 16000, 0, 0};
      stall_count = 2;
    end
    if (test_name == "workload") history_depth = 128;
    if (test_name == "adapt_disable") interval_checks = 1;

    adc_offset = 0.5 + real'(rand_range(0, 240)) / 10.0;
    reg_offset = 0.5 + real'(rand_range(0, 390)) / 10.0;
    $display("NOTE test %s, case %s, seed %0d, clk_core %0.3f ns, %0d ADC cycles, %0d and %0d records expected",
             test_name, case_dir, seed, core_period, adc_cycles, expect_count[0], expect_count[1]);
    // The resets fall after time 0, so that flops behind a closed clock gate see the edge.
    #1;
    rst_core_n = 0;
    rst_adc_n = 0;
    rst_reg_n = 0;
    clocks_on = 1;

    // power-on reset, each released in its own time
    #200;
    rst_reg_n = 1;
    #(37.0 + real'(rand_range(0, 100)) / 10.0);
    rst_adc_n = 1;
    #(21.0 + real'(rand_range(0, 100)) / 10.0);
    rst_core_n = 1;
    repeat (8) @(posedge clk_reg);

    if (test_name == "regmap") test_regmap();
    if (test_name == "core_reset") core_reset_phases();

    port_get();
    apply_config();
    port_put();

    running = 1;
    wait (stimulus_done && events_done && test_done);

    drain();
    after_checks();
    final_checks();
    finish_run();
  end

endmodule
