// Directed runs of the channel disable, core reset and register-port reset hazards, checked inside the RTL,
// of the link drop count, of pauses of the ADC valid and of a lock clear held across a disable.
`timescale 1ns/1ps

module directed_tb;

  localparam real CORE_PERIOD = 12.5;
  localparam real ADC_PERIOD  = 25.0;
  localparam real REG_PERIOD  = 40.0;

  localparam int STIM_MAX    = 131072;
  localparam int CFG_MAX     = 64;
  localparam int ACK_TIMEOUT = 2000;     // clk_reg cycles
  localparam int PRINT_LIMIT = 400;      // error lines printed by the bench itself

  // DISABLE RUN
  localparam int KINDS             = 9;
  localparam int ROUNDS            = 16;     // each event kind and reader meets offsets 0 to 3 twice
  localparam int REGISTER_DISABLES = 3;      // per reader
  localparam int EVENT_WAIT        = 20000;  // core cycles for the chosen event to show
  localparam int RECORD_WAIT       = 12000;  // core cycles, about five frames
  localparam int FIRST_RECORDS     = 3;

  // DISABLE STROBE RUN
  localparam int STROBE_ROUNDS      = 2;      // each reader meets every anchor and offset this often
  localparam int STROBE_SETTLE      = 6000;   // core cycles after a re-enable, more than a frame at step 2.0
  localparam int LOCK_WAIT          = 40000;  // core cycles

  // A disable shorter than this may not reach the FIFO's write side, which then leaves no pause after the
  // re-enable in which the conditioner drains.
  localparam int STROBE_SHORTEST    = 12;     // core cycles

  // RESET RACE RUNS
  // A testbench-only delay on one sampled path, longer than the reset is placed ahead of the edge.
  localparam real PATH_DELAY = 0.3;         // ns
  localparam int  RACE_HOLD_CYCLES = 3;     // clk_reg cycles of each reset

  // CORE RESET RUN
  localparam real SWEEP_END   = 250.0;      // ns from the request
  localparam int  SWEEPS      = 2;
  localparam int  RESUME_WAIT = 40000;      // core cycles until frame writes resume
  localparam int  LOWEST_WORD = 48;
  localparam int  AIMED_TRIES = 40;         // reads a held read may take, on average
  localparam int  AIM_SPREAD  = 8;          // most core cycles before an aimed read is raised again

  // REGISTER RESET RUN
  localparam real WRITE_SWEEP_END = 140.0;  // ns from the request, three and a half clk_reg periods
  localparam real WRITE_STEP      = 0.5;

  // LINK DROP RUN
  // One four-stripe burst every DROP_PERIOD grid samples marks a frame boundary after each burst, so every
  // period makes one invalid frame record. 8,193 drops set bit 13 of LINK_DROP0.
  localparam int  DROP_PERIOD = 120;
  localparam int  DROP_TARGET = 8193;
  localparam real DROP_LEVEL  = 520.0;    // a stripe's grid sample at the PR4 level 256
  localparam int  SEQ_POLL    = 200;      // frames between FRAME_SEQ reads, far below the 4,096 of a wrap

  // REGISTER MAP
  localparam logic [11:0] A_ID      = 12'h000;
  localparam logic [11:0] A_CONFIG  = 12'h001;
  localparam logic [11:0] A_STATUS  = 12'h002;
  localparam logic [11:0] A_SCRATCH = 12'h003;

  localparam logic [11:0] A_LINK_DROP0 = 12'h004;
  localparam logic [11:0] A_LINK_DROP1 = 12'h005;

  localparam int O_CONTROL   = 'h00;
  localparam int O_GAIN      = 'h02;
  localparam int O_DC_SHIFT  = 'h03;
  localparam int O_STEP      = 'h04;
  localparam int O_LOOP_GAIN = 'h05;
  localparam int O_SLICE_THR = 'h06;
  localparam int O_CH_STATUS = 'h0A;
  localparam int O_FRAME_SEQ = 'h0B;
  localparam int O_SAMPLE_COUNT = 'h0D;
  localparam int O_EQ_TAP    = 'h10;
  localparam int EQ_TAPS     = 6;

  localparam logic [31:0] ID_VALUE = 32'h0D55_C001;

  function automatic logic [11:0] ch_addr(int ch, int offset);
    return 12'(('h40 * (ch + 1)) + offset);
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
  logic        pos_ready = 1;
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
  string       test_name = "";
  int unsigned seed = 1;
  int          errors = 0;
  bit          finished = 0;
  bit          clocks_on = 0;
  real         watchdog_ns = 1.0e8;
  int          core_cycle = 0;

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

  function automatic void fail(string message);
    errors++;
    if (errors <= PRINT_LIMIT) $display("MISMATCH at %t, %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void figure(string name, int value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  function automatic void finish_run();
    int total;
    if (finished) return;
    finished = 1;
    total = errors + monitor0.errors + monitor1.errors + strobes0.errors + strobes1.errors;
    figure("core_cycles", core_cycle);
    if (total == 0) $display("DIRECTED PASS %s", test_name);
    else $display("DIRECTED FAIL %s (%0d errors)", test_name, total);
    $finish;
  endfunction

  // CLOCKS
  // Every clock edge lies on a 0.25 ns grid, rising clk_core edges and falling clk_reg edges at an odd
  // multiple of it, so a reset stepped in 0.5 ns from a falling clk_reg edge meets rising clk_core edges.
  real core_start, adc_start, reg_start;
  real core_origin;

  initial begin
    wait (clocks_on);
    #(core_start);
    core_origin = $realtime;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    wait (clocks_on);
    #(adc_start);
    forever #(ADC_PERIOD / 2.0) clk_adc = ~clk_adc;
  end

  initial begin
    wait (clocks_on);
    #(reg_start);
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  always @(posedge clk_core) core_cycle++;

  function automatic longint picoseconds(real ns);
    return longint'(ns * 1000.0);
  endfunction

  function automatic bit on_core_rising_edge();
    return (picoseconds($realtime) - picoseconds(core_origin + CORE_PERIOD / 2.0)) % picoseconds(CORE_PERIOD) == 0;
  endfunction

  // WATCHDOG
  initial begin
    wait (clocks_on);
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // CASE DATA
  string       case_dir = "tests/cases/workload";
  logic [31:0] meta [0:15];
  logic [23:0] stim [0:STIM_MAX-1];
  logic [43:0] cfg  [0:CFG_MAX-1];
  int          adc_cycles, cfg_count;
  int          stimulus_passes = 0;

  task automatic load_case();
    $readmemh({case_dir, "/meta.hex"}, meta);
    adc_cycles = int'(meta[0]);
    cfg_count  = int'(meta[3]);
    if (adc_cycles <= 0 || adc_cycles > STIM_MAX || cfg_count <= 0 || cfg_count > CFG_MAX) begin
      fail($sformatf("case %s: meta.hex missing or out of the bench's sizes", case_dir));
      finish_run();
    end
    $readmemh({case_dir, "/stim.hex"}, stim, 0, adc_cycles - 1);
    $readmemh({case_dir, "/cfg.hex"}, cfg, 0, cfg_count - 1);
  endtask

  // The case is played over and over, because the runs need more frames than it holds. Each new pass
  // restarts the reader waveforms, which the channels see as a phase jump.
  task automatic play_stimulus();
    forever begin
      for (int c = 0; c < adc_cycles; c++) begin
        @(negedge clk_adc);
        adc0_data  = stim[c][9:0];
        adc0_valid = stim[c][10];
        adc1_data  = stim[c][21:12];
        adc1_valid = stim[c][22];
      end
      stimulus_passes++;
    end
  endtask

  // REGISTER PORT
  string trial_note = "";

  task automatic wait_ack(logic level, string what);
    int waited = 0;
    forever begin
      @(posedge clk_reg);
      if (reg_ack === level) break;
      if (++waited > ACK_TIMEOUT) begin
        fail($sformatf("reg_ack stayed %b for %0d clk_reg cycles (%s, address %h%s)", !level, ACK_TIMEOUT, what, reg_addr,
                       trial_note == "" ? "" : {", ", trial_note}));
        finish_run();
      end
    end
  endtask

  task automatic raise_request(bit write, logic [11:0] addr, logic [31:0] wdata);
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1;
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

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    access(1, addr, data, unused);
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    access(0, addr, 0, data);
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== expected) fail($sformatf("read %s at %h: expected %h, got %h", what, addr, expected, data));
  endtask

  task automatic apply_config();
    for (int i = 0; i < cfg_count; i++) write_reg(cfg[i][43:32], cfg[i][31:0]);
  endtask

  // ACKNOWLEDGE MONITOR
  // reg_ack must rise exactly once for each request and never without one. rst_reg_n ends a request.
  int  requests_seen = 0, acknowledges_seen = 0;
  bit  request_level_seen = 0, ack_level_seen = 0, request_acknowledged = 0;

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      request_acknowledged = 0;
    end else begin
      if (reg_req && !request_level_seen) begin
        requests_seen++;
        request_acknowledged = 0;
      end
      if (reg_ack && !ack_level_seen) begin
        acknowledges_seen++;
        if (!reg_req) fail("reg_ack rose with no request");
        else if (request_acknowledged) fail($sformatf("reg_ack rose a second time for one request (address %h)", reg_addr));
        request_acknowledged = 1;
      end
    end
    request_level_seen = reg_req && rst_reg_n;
    ack_level_seen = reg_ack;
  end

  // HAND-OFF RULE
  // While register_file carries out an access (the cycle in which it samples acc_req, then acc_busy or
  // channel_acc_req), the bridge's acc_write, acc_addr and acc_wdata that it samples must hold.
  bit          handoff_open = 0;
  logic [44:0] handoff_value;
  logic [44:0] handoff_sampled;
  real         handoff_change_time = 0.0;
  int          handoff_violations = 0;
  bit          handoff_carrying;

  always @(dut.acc_write or dut.acc_addr or dut.acc_wdata) handoff_change_time = $realtime;

  always @(posedge clk_core) begin
    handoff_sampled = {dut.acc_write, dut.acc_addr, dut.acc_wdata};
    handoff_carrying = dut.acc_req | dut.acc_busy | (dut.channel_acc_req != 2'b00);
    if (handoff_open && handoff_carrying && handoff_sampled !== handoff_value) begin
      handoff_violations++;
      errors++;
      // every violation is printed, whatever the print limit
      $display("MISMATCH at %t, %s: write, address, data %b %h %h sampled in an access, changed at %0.2f ns from %b %h %h",
               $realtime, test_name, handoff_sampled[44], handoff_sampled[43:32], handoff_sampled[31:0],
               handoff_change_time, handoff_value[44], handoff_value[43:32], handoff_value[31:0]);
      handoff_value = handoff_sampled;
    end
    #1;
    if ((dut.acc_req | dut.acc_busy | (dut.channel_acc_req != 2'b00)) && !handoff_open)
      handoff_value = {dut.acc_write, dut.acc_addr, dut.acc_wdata};
    handoff_open = dut.acc_req | dut.acc_busy | (dut.channel_acc_req != 2'b00);
  end

  // DISABLE MONITORS
  bit disable_checks = 0;

`define CHANNEL_MONITOR(NAME, NUMBER, PATH) \
  channel_disable_monitor #(.CHANNEL (NUMBER)) NAME ( \
    .clk              (clk_core), \
    .checking         (disable_checks), \
    .datapath_clk     (PATH.u_burst_timing.datapath_clk), \
    .eq_valid         (PATH.eq_valid), \
    .eq_index         (PATH.eq_index), \
    .sample_take      (PATH.u_frame_buffer.sample_take), \
    .boundary         (PATH.u_burst_timing.boundary), \
    .next_seq         (PATH.u_burst_timing.next_seq), \
    .fs_valid         (PATH.fs_valid), \
    .fs_seq           (PATH.fs_seq), \
    .start_take       (PATH.u_frame_buffer.start_take), \
    .record_load      (PATH.u_burst_timing.record_load), \
    .rec_valid        (PATH.rec_valid), \
    .rec_data         (PATH.rec_data), \
    .record_take      (PATH.u_record_history.record_take), \
    .out_valid        (PATH.record_valid), \
    .out_data         (PATH.record_data), \
    .fc_valid         (PATH.fc_valid), \
    .fc_seq           (PATH.fc_seq), \
    .buffer_reused    (PATH.buffer_reused), \
    .buffer_reused_id (PATH.buffer_reused_id), \
    .rv_req           (PATH.rv_req), \
    .rv_grant         (PATH.rv_grant), \
    .rv_rdata_valid   (PATH.rv_rdata_valid), \
    .engine_state     (PATH.u_burst_timing.state) \
  );

  `CHANNEL_MONITOR(monitor0, 0, dut.u_channel0)
  `CHANNEL_MONITOR(monitor1, 1, dut.u_channel1)

`undef CHANNEL_MONITOR

  bit strobe_checks = 0;

`define STROBE_MONITOR(NAME, NUMBER, PATH) \
  strobe_account_monitor #(.CHANNEL (NUMBER)) NAME ( \
    .clk             (clk_core), \
    .checking        (strobe_checks), \
    .conditioner_clk (PATH.u_input_conditioner.u_clock_gate.gated_clk), \
    .loop_clk        (PATH.u_timing_loop.u_nco.u_clock_gate.gated_clk), \
    .detector_clk    (PATH.u_ml_detector.u_clock_gate.gated_clk), \
    .smp_valid       (PATH.smp_valid), \
    .smp_data        (PATH.smp_data), \
    .cond_valid      (PATH.cond_valid), \
    .cond_data       (PATH.cond_data), \
    .dc_estimate     (PATH.u_input_conditioner.dc_estimate), \
    .dc_mode         (PATH.cfg_dc_mode), \
    .offset          (PATH.cfg_offset), \
    .gain            (PATH.cfg_gain), \
    .dc_shift        (PATH.cfg_dc_shift), \
    .eq_valid        (PATH.eq_valid), \
    .eq_index        (PATH.eq_index), \
    .eq_sample       (PATH.eq_sample), \
    .det_bit         (PATH.det_bit), \
    .det_index       (PATH.det_index), \
    .eq_level        (PATH.cfg_eq_level) \
  );

  `STROBE_MONITOR(strobes0, 0, dut.u_channel0)
  `STROBE_MONITOR(strobes1, 1, dut.u_channel1)

`undef STROBE_MONITOR

  function automatic string kind_name(int kind);
    case (kind)
      0: return "eq_valid";
      1: return "fs_valid";
      2: return "record_load";
      3: return "rec_valid";
      4: return "fc_valid";
      5: return "buffer_reused";
      6: return "rv_req";
      7: return "rv_grant";
      default: return "rv_rdata_valid";
    endcase
  endfunction

  function automatic bit event_present(int reader, int kind);
    return reader == 0 ? monitor0.events[kind] : monitor1.events[kind];
  endfunction

  function automatic int records_made(int reader);
    return reader == 0 ? monitor0.records_made : monitor1.records_made;
  endfunction

  function automatic int frame_starts(int reader);
    return reader == 0 ? monitor0.starts_made : monitor1.starts_made;
  endfunction

  function automatic int engine_state(int reader);
    return reader == 0 ? int'(dut.u_channel0.u_burst_timing.state) : int'(dut.u_channel1.u_burst_timing.state);
  endfunction

  function automatic logic datapath_clock(int reader);
    return reader == 0 ? monitor0.datapath_clk : monitor1.datapath_clk;
  endfunction

  // RUN 1: DISABLE IN FLIGHT
  logic [1:0] enable_forced;
  int         kind_trials [KINDS];
  int         kind_hits [KINDS];
  int         kind_missing [KINDS];
  int         register_trials = 0;
  int         record_wait_longest = 0;

  // The channel must make a record again within a few frames of its re-enable.
  task automatic wait_record_after(int reader, string what);
    int made = records_made(reader);
    int starts = frame_starts(reader);
    int waited = 0;
    while (records_made(reader) == made) begin
      @(posedge clk_core);
      if (++waited > RECORD_WAIT) begin
        fail($sformatf("reader %0d made no record in %0d core cycles after the re-enable (%s), engine state %0d, %0d frame starts",
                       reader, RECORD_WAIT, what, engine_state(reader), frame_starts(reader) - starts));
        while (records_made(reader) == made && waited < 10 * RECORD_WAIT) begin
          @(posedge clk_core);
          waited++;
        end
        $display("NOTE reader %0d: %s after %0d core cycles", reader, records_made(reader) == made ? "still no record" : "a record",
                 waited);
        return;
      end
    end
    if (waited > record_wait_longest) record_wait_longest = waited;
  endtask

  task automatic forced_trial(int reader, int kind, int offset, int length);
    int    waited = 0;
    bit    hit;
    string what = $sformatf("%s, offset %0d, %0d cycles", kind_name(kind), offset, length);

    // the event, seen after the edge that launched it
    forever begin
      @(posedge clk_core);
      #1;
      if (event_present(reader, kind)) break;
      if (++waited >= EVENT_WAIT) begin
        kind_missing[kind]++;
        $display("NOTE %s of reader %0d not seen in %0d core cycles, trial skipped", kind_name(kind), reader, EVENT_WAIT);
        return;
      end
    end

    // Forcing the flop 2 ns after an edge acts as if it had been written at that edge, because the gate
    // latch opens only in the low phase.
    #1;
    repeat (offset) begin
      @(posedge clk_core);
      #2;
    end
    enable_forced = dut.u_register_file.channel_enable;
    enable_forced[reader] = 1'b0;
    force dut.u_register_file.channel_enable = enable_forced;

    // the first edge that the gate holds back
    @(posedge clk_core);
    hit = event_present(reader, kind);
    #1;
    if (datapath_clock(reader) !== 1'b0) fail($sformatf("datapath clock of reader %0d ran under a forced disable", reader));
    repeat (length - 1) @(posedge clk_core);

    // back on: the forced value first, then the release, which leaves the flop holding it
    #2;
    enable_forced[reader] = 1'b1;
    #0.1;
    release dut.u_register_file.channel_enable;
    #0.1;
    if (dut.u_register_file.channel_enable !== 2'b11)
      fail($sformatf("channel_enable is %b after the release", dut.u_register_file.channel_enable));

    kind_trials[kind]++;
    kind_hits[kind] += int'(hit);
    $display("NOTE trial reader %0d %s: %s", reader, what, hit ? "hit" : "missed");
    wait_record_after(reader, what);
  endtask

  task automatic register_disable_trial(int reader);
    int length = rand_range(1, 60);
    write_reg(A_CONFIG, 32'h3 & ~(32'h1 << reader));
    repeat (length) @(posedge clk_core);
    write_reg(A_CONFIG, 32'h3);
    register_trials++;
    $display("NOTE trial reader %0d: CONFIG write, %0d cycles between the writes", reader, length);
    wait_record_after(reader, "CONFIG write");
  endtask

  task automatic run_disable_inflight();
    apply_config();
    disable_checks = 1;
    while (monitor0.records_made < FIRST_RECORDS || monitor1.records_made < FIRST_RECORDS) begin
      @(posedge clk_core);
      if (core_cycle > 10 * RECORD_WAIT) begin
        fail("the readers made no records before the trials");
        finish_run();
      end
    end

    for (int round = 0; round < ROUNDS; round++) begin
      for (int kind = 0; kind < KINDS; kind++) begin
        forced_trial((round / 4 + kind) % 2, kind, round % 4, rand_range(1, 60));
        repeat (rand_range(0, 400)) @(posedge clk_core);
      end
    end
    for (int i = 0; i < 2 * REGISTER_DISABLES; i++) register_disable_trial(i % 2);

    // one more record from each reader, then nothing may be left in flight
    wait_record_after(0, "end of the run");
    wait_record_after(1, "end of the run");
    repeat (100) @(posedge clk_core);
    monitor0.final_check();
    monitor1.final_check();

    for (int kind = 0; kind < KINDS; kind++) begin
      figure({"trials_", kind_name(kind)}, kind_trials[kind]);
      figure({"hits_", kind_name(kind)}, kind_hits[kind]);
      if (kind_missing[kind] > 0) figure({"event_not_seen_", kind_name(kind)}, kind_missing[kind]);
      if (kind_hits[kind] == 0) fail($sformatf("no trial of %s hit its event", kind_name(kind)));
    end
    figure("trials_config_write", register_trials);
    figure("record_wait_longest", record_wait_longest);
    figure("stimulus_passes", stimulus_passes);
    monitor0.report();
    monitor1.report();
  endtask

  // RUN 2: CORE RESET UNDER A FRAME READ
  int read_trials = 0;
  int reset_while_pending = 0;
  int reset_inside_frame_buffer = 0;
  int reset_before_issue = 0;
  int reset_after_acknowledge = 0;
  int reads_held = 0;
  bit pending_last = 0;
  int aimed_trials = 0;
  int aimed_retries = 0;
  int aimed_words_picked = 0;

  always @(posedge clk_core) begin
    if (dut.u_channel0.u_frame_buffer.register_pending && !pending_last) reads_held++;
    pending_last = dut.u_channel0.u_frame_buffer.register_pending;
  end

  // Waits until reader 0 is storing a frame and its write address has passed the given word.
  task automatic wait_frame_writes(int lowest_word);
    int waited = 0;
    while (!(dut.u_channel0.u_frame_buffer.frame_open && dut.u_channel0.u_frame_buffer.frame_stored &&
             !dut.u_channel0.u_frame_buffer.frame_count[10] &&
             int'(dut.u_channel0.u_frame_buffer.frame_count[9:1]) >= lowest_word)) begin
      @(posedge clk_core);
      if (++waited > RESUME_WAIT) begin
        fail($sformatf("frame writes of reader 0 did not reach word %0d in %0d core cycles", lowest_word, RESUME_WAIT));
        finish_run();
      end
    end
  endtask

  // A word of the buffer being written, already written in this frame, and its value.
  task automatic pick_frame_word(output int buffer, output int word, output logic [11:0] address,
                                 output logic [31:0] first_read);
    wait_frame_writes(LOWEST_WORD);
    buffer = int'(dut.u_channel0.u_frame_buffer.frame_ram);
    word = int'(dut.u_channel0.u_frame_buffer.frame_count[9:1]) - rand_range(8, 40);
    address = 12'(12'h400 + 'h200 * buffer + word);
    read_reg(address, first_read);

    // another word in between, so that stale read data cannot pass for the right word
    expect_reg(A_ID, ID_VALUE, "ID before the trial");
  endtask

  function automatic bit writing_buffer(int buffer);
    return dut.u_channel0.u_frame_buffer.frame_open && dut.u_channel0.u_frame_buffer.frame_stored &&
           !dut.u_channel0.u_frame_buffer.frame_count[10] && int'(dut.u_channel0.u_frame_buffer.frame_ram) == buffer;
  endfunction

  // With aimed set, the reset falls the given delay after the edge at which the read is held behind a
  // write. A read that is not held completes as an ordinary read and the trial is tried again.
  task automatic frame_read_trial(real delay, bit aimed = 0);
    int          word, buffer, hold;
    logic [11:0] address;
    logic [31:0] first_read, trial_read, second_read;
    bit          pending, in_buffer;

    pick_frame_word(buffer, word, address, first_read);
    trial_note = $sformatf("rst_core_n %0.1f ns after the request%s", delay, aimed ? " is held" : "");
    @(negedge clk_reg);
    raise_request(0, address, 0);
    if (aimed) begin
      while (!dut.u_channel0.u_frame_buffer.register_pending) begin
        @(posedge clk_core);
        #0.1;
        if (dut.u_reg_bridge.acknowledge_level) begin
          complete_access(trial_read);
          if (trial_read !== first_read) fail($sformatf("read of %h: expected %h, got %h", address, first_read, trial_read));
          if (++aimed_retries > AIMED_TRIES * (aimed_trials + 1)) begin
            fail($sformatf("reads of reader 0's frame buffer are not held behind writes (%0d tries)", aimed_retries));
            finish_run();
          end

          // A read is held only behind a write to its own SRAM, and the next frame in that SRAM writes the
          // word again. Once the writer has left the word's SRAM, a new word is picked in the frame being written.
          if (!writing_buffer(buffer)) begin
            pick_frame_word(buffer, word, address, first_read);
            aimed_words_picked++;
          end

          // A retry raised at a fixed phase after the acknowledge can miss the write cycles every time, so
          // it waits a random number of core cycles first.
          repeat (rand_range(1, AIM_SPREAD)) @(posedge clk_core);
          @(negedge clk_reg);
          raise_request(0, address, 0);
        end
      end
    end
    #(delay);
    pending = dut.u_channel0.u_frame_buffer.register_pending;
    in_buffer = dut.u_channel0.u_frame_buffer.rd_req | pending | (dut.u_channel0.u_frame_buffer.register_stage != 3'b000);
    reset_while_pending += int'(pending);
    reset_inside_frame_buffer += int'(in_buffer);
    reset_before_issue += int'(!dut.u_reg_bridge.access_pending && !dut.u_reg_bridge.acknowledge_level);
    reset_after_acknowledge += int'(dut.u_reg_bridge.acknowledge_level);
    rst_core_n = 0;
    hold = rand_range(2, 5);
    repeat (hold) @(posedge clk_core);
    #(real'(rand_range(0, 120)) / 10.0);
    rst_core_n = 1;
    complete_access(trial_read);
    trial_note = "";
    read_trials++;
    if (trial_read !== first_read)
      fail($sformatf("read of %h with rst_core_n %0.1f ns after the request%s: expected %h, got %h", address, delay,
                     pending ? " (held behind a write)" : in_buffer ? " (in frame_buffer)" : "", first_read, trial_read));

    // the channel stays disabled until the configuration goes back in, so nothing writes the word
    read_reg(address, second_read);
    if (second_read !== first_read)
      fail($sformatf("read of %h after the reset: expected %h, got %h", address, first_read, second_read));
    expect_reg(A_ID, ID_VALUE, "ID after rst_core_n");
    apply_config();
  endtask

  task automatic run_core_reset_frame_read();
    real delay;
    apply_config();
    for (int sweep = 0; sweep < SWEEPS; sweep++) begin
      delay = 0.5 * sweep;
      while (delay <= SWEEP_END) begin
        frame_read_trial(delay);
        delay += real'(rand_range(10, 25)) / 10.0;
      end
    end

    figure("sweep_trials", read_trials);
    figure("sweep_reset_while_held_behind_write", reset_while_pending);
    figure("sweep_reset_inside_frame_buffer", reset_inside_frame_buffer);

    // a blind sweep rarely meets the one cycle a read is held, so the reset is also aimed at it
    for (delay = 0.0; delay < CORE_PERIOD - 0.2; delay += 0.5) begin
      frame_read_trial(delay, 1);
      aimed_trials++;
    end
    figure("trials", read_trials);
    figure("reset_while_held_behind_write", reset_while_pending);
    figure("reset_inside_frame_buffer", reset_inside_frame_buffer);
    figure("reset_before_issue", reset_before_issue);
    figure("reset_after_core_acknowledge", reset_after_acknowledge);
    figure("reads_held_behind_write", reads_held);
    figure("aimed_trials", aimed_trials);
    figure("aimed_reads_not_held", aimed_retries);
    figure("aimed_words_picked_again", aimed_words_picked);
    figure("requests", requests_seen);
    figure("acknowledges", acknowledges_seen);
    if (requests_seen != acknowledges_seen)
      fail($sformatf("%0d requests raised, %0d acknowledged", requests_seen, acknowledges_seen));
    if (reset_while_pending == 0) fail("no trial asserted rst_core_n while the read was held behind a write");
    if (reset_inside_frame_buffer == 0) fail("no trial asserted rst_core_n while the read was in frame_buffer");
  endtask

  // RUN 3: REGISTER-PORT RESET UNDER A WRITE
  typedef struct {
    logic [11:0] addr;
    logic [31:0] mask;
    int          width;
    bit          signed_field;
  } field_t;

  localparam int FIELDS = 2 + 2 * (10 + EQ_TAPS);

  field_t      fields [FIELDS];
  logic [31:0] shadow [FIELDS];
  int          write_trials = 0, writes_done = 0, writes_not_done = 0;
  int          reset_on_core_edge = 0, reset_in_access = 0, reset_before_core = 0;

  function automatic field_t make_field(logic [11:0] addr, int width, bit signed_field, logic [31:0] mask = 0);
    field_t f;
    f.addr = addr;
    f.width = width;
    f.signed_field = signed_field;
    f.mask = mask != 0 ? mask : (width >= 32 ? 32'hFFFF_FFFF : (32'h1 << width) - 1);
    return f;
  endfunction

  function automatic logic [31:0] field_read(field_t f, logic [31:0] written);
    logic [31:0] value = written & f.mask;
    if (f.signed_field && written[f.width - 1]) value |= ~f.mask;
    return value;
  endfunction

  function automatic int field_index(logic [11:0] addr);
    foreach (fields[i]) if (fields[i].addr == addr) return i;
    return -1;
  endfunction

  task automatic build_fields();
    int widths [10] = '{4, 12, 8, 4, 32, 13, 11, 13, 15, 5};
    int n = 2;
    fields[0] = make_field(A_SCRATCH, 32, 0);
    fields[1] = make_field(A_CONFIG, 2, 0);
    for (int ch = 0; ch < 2; ch++) begin
      for (int offset = 0; offset < 10; offset++)
        fields[n++] = make_field(ch_addr(ch, offset), widths[offset], offset == 1, offset == O_LOOP_GAIN ? 32'h1F1F : 0);
      for (int i = 0; i < EQ_TAPS; i++) fields[n++] = make_field(ch_addr(ch, O_EQ_TAP + i), 16, 1);
    end
  endtask

  task automatic check_registers(int target, logic [31:0] old_value, logic [31:0] new_value, string what);
    logic [31:0] data;
    foreach (fields[i]) begin
      read_reg(fields[i].addr, data);
      if (i == target) begin
        if (data === new_value) writes_done++;
        else if (data === old_value) writes_not_done++;
        else fail($sformatf("%s: target %h holds %h, neither the old %h nor the new %h", what, fields[i].addr, data, old_value, new_value));
        shadow[i] = data;
      end else if (data !== shadow[i]) begin
        // the register goes back to its value, so that the next trial can find the same fault
        fail($sformatf("%s: register %h changed from %h to %h", what, fields[i].addr, shadow[i], data));
        write_reg(fields[i].addr, shadow[i]);
      end
    end
  endtask

  task automatic write_reset_trial(logic [11:0] addr, real delay);
    int          target = field_index(addr);
    logic [31:0] old_value, written, new_value;
    string       what;

    // A fresh old value for each trial, so that a broken write cannot match the value that the last
    // trial left behind.
    do begin
      written = rand32();
      old_value = field_read(fields[target], written);
    end while (old_value === shadow[target] || old_value === 0);
    write_reg(addr, written);
    shadow[target] = old_value;

    // a whole number of clk_reg cycles moves the request against clk_core in steps of 2.5 ns
    repeat (rand_range(0, 4)) @(negedge clk_reg);

    do begin
      written = rand32();
      new_value = field_read(fields[target], written);
    end while (new_value === old_value);

    @(negedge clk_reg);
    raise_request(1, addr, written);
    trial_note = $sformatf("after rst_reg_n %0.1f ns into a write of %h", delay, addr);
    #(delay);
    reset_on_core_edge += int'(on_core_rising_edge());
    reset_in_access += int'(dut.acc_req | dut.acc_busy | (dut.channel_acc_req != 2'b00));
    reset_before_core += int'(!dut.u_reg_bridge.access_pending && !dut.u_reg_bridge.acknowledge_level);
    rst_reg_n = 0;
    #1;
    reg_req = 0;
    #(REG_PERIOD * real'(rand_range(1, 3)) + real'(rand_range(0, 399)) / 10.0);
    rst_reg_n = 1;
    repeat (3) @(posedge clk_reg);

    write_trials++;
    trial_note = "";
    what = $sformatf("write %h to %h, rst_reg_n %0.1f ns after the request", written, addr, delay);
    check_registers(target, old_value, new_value, what);
  endtask

  task automatic run_reg_reset_write();
    logic [11:0] targets [4] = '{ch_addr(0, O_STEP), ch_addr(0, O_GAIN), ch_addr(0, O_LOOP_GAIN), A_SCRATCH};
    logic [31:0] data;
    build_fields();

    // a distinct value in every RW register, reader 1 enabled with no samples to take
    foreach (fields[i]) begin
      data = fields[i].addr == A_CONFIG ? 32'h2 : 32'h1357_9BDF * (i + 1);
      write_reg(fields[i].addr, data);
      shadow[i] = field_read(fields[i], data);
    end
    foreach (fields[i]) expect_reg(fields[i].addr, shadow[i], "register before the trials");

    foreach (targets[t])
      for (real delay = 0.0; delay <= WRITE_SWEEP_END; delay += WRITE_STEP) write_reset_trial(targets[t], delay);

    figure("trials", write_trials);
    figure("writes_done", writes_done);
    figure("writes_not_done", writes_not_done);
    figure("reset_on_core_rising_edge", reset_on_core_edge);
    figure("reset_during_register_file_access", reset_in_access);
    figure("reset_before_core_side_issue", reset_before_core);
    if (reset_on_core_edge == 0) fail("no rst_reg_n assertion fell on a rising clk_core edge");
    if (reset_in_access == 0) fail("no rst_reg_n assertion fell while register_file carried out the write");
  endtask

  // RUN 4: LINK DROP COUNT
  logic [9:0] burst_period [DROP_PERIOD];
  bit         bursts_on = 0;

  function automatic real transition(real u);
    return 1.0 / (1.0 + (2.0 * u / 1.5) ** 2);
  endfunction

  // four dibits 17 grid samples apart at step 1.0, the loop off, so each stripe lands on a grid sample
  task automatic build_bursts();
    int stripes [4] = '{10, 27, 44, 61};
    real x;
    for (int k = 0; k < DROP_PERIOD; k++) begin
      x = 0.0;
      for (int n = -1; n <= 1; n++)
        foreach (stripes[i]) begin
          real u = real'(k - stripes[i] - n * DROP_PERIOD);
          x += DROP_LEVEL * (transition(u - 0.5) - transition(u - 1.5));
        end
      burst_period[k] = 10'(int'(x));
    end
  endtask

  task automatic play_bursts();
    int c = 0;
    forever begin
      @(negedge clk_adc);
      adc0_data  = burst_period[c];
      adc0_valid = bursts_on;
      adc1_valid = 0;
      c = c == DROP_PERIOD - 1 ? 0 : c + 1;
    end
  endtask

  // Frame records made so far, from FRAME_SEQ read often enough to follow its wraps.
  int seq_last = 0, seq_wraps = 0;

  task automatic follow_frame_seq(output int made);
    logic [31:0] data;
    read_reg(ch_addr(0, O_FRAME_SEQ), data);
    if (int'(data[11:0]) < seq_last) seq_wraps++;
    seq_last = int'(data[11:0]);
    made = seq_wraps * 4096 + seq_last + 1;
  endtask

  task automatic run_link_drop_count();
    logic [31:0] data;
    int          made = 0;
    int          received = 0;
    int          waited = 0;
    logic [63:0] drained [$];

    pos_ready = 0;
    disable_checks = 1;
    build_bursts();
    fork play_bursts(); join_none
    write_reg(ch_addr(0, O_CONTROL), 32'h0);
    write_reg(ch_addr(0, O_DC_SHIFT), 32'h0);
    write_reg(ch_addr(0, O_STEP), 32'h2000_0000);
    write_reg(A_CONFIG, 32'h1);
    bursts_on = 1;

    // records with pos_ready low
    while (made < DROP_TARGET + 8) begin
      repeat (SEQ_POLL * DROP_PERIOD) @(posedge clk_adc);
      follow_frame_seq(made);
    end
    bursts_on = 0;
    repeat (4 * DROP_PERIOD) @(posedge clk_adc);
    follow_frame_seq(made);
    if (made != records_made(0))
      fail($sformatf("FRAME_SEQ gives %0d frame records, the channel offered %0d", made, records_made(0)));
    expect_reg(A_LINK_DROP1, 32'd0, "LINK_DROP1 with reader 1 disabled");

    // the records that the link holds are the first ones, offered once each
    pos_ready = 1;
    while (waited < 1000) begin
      @(posedge clk_core);
      waited++;
      if (pos_valid) begin
        drained.push_back(pos_data);
        received++;
      end
    end
    foreach (drained[i])
      if (drained[i][63:62] != 2'b01 || drained[i][61] || drained[i][58] || drained[i][55:44] != 12'(i))
        fail($sformatf("record %0d taken after the drops: %h, expected frame %0d of reader 0 without overflow", i,
                       drained[i], i));

    // the count is every record that found the link full
    read_reg(A_LINK_DROP0, data);
    figure("records_made", made);
    figure("records_received", received);
    figure("link_drop0", int'(data));
    if (data !== 32'(made - received))
      fail($sformatf("LINK_DROP0 reads %0d after %0d records with %0d taken, expected %0d", data, made, received,
                     made - received));
    if (made - received < DROP_TARGET)
      fail($sformatf("%0d records dropped, the run needs %0d", made - received, DROP_TARGET));
    write_reg(A_LINK_DROP0, 32'h0);
    expect_reg(A_LINK_DROP0, 32'd0, "LINK_DROP0 after a write");
  endtask

  // RUN 5: ADC VALID PAUSES
  // The case pauses adcN_valid for one to six ADC cycles inside bursts, between bursts and around frame
  // starts. Every record must match the model's, and every valid frame record must lie within the
  // bench's tolerance of the tape's true position and velocity.
  localparam int RECORDS_MAX        = 256;
  localparam int POSITION_TOLERANCE = 64;
  localparam int VELOCITY_TOLERANCE = 32;
  localparam int VALID_FRAMES_LEAST = 20;     // per reader, so that a design that drops every frame fails
  localparam int DRAIN_WAIT         = 24000;  // core cycles, past the 16,383-cycle spacing wait

  logic [63:0] model_records0 [RECORDS_MAX];
  logic [63:0] model_records1 [RECORDS_MAX];
  logic [31:0] truth0 [RECORDS_MAX];
  logic [31:0] truth1 [RECORDS_MAX];
  logic [63:0] link_records [2][$];
  bit          link_capture = 0;

  always @(posedge clk_core) begin
    if (link_capture && pos_valid && pos_ready) link_records[pos_data[61]].push_back(pos_data);
  end

  task automatic play_once();
    for (int c = 0; c < adc_cycles; c++) begin
      @(negedge clk_adc);
      adc0_data  = stim[c][9:0];
      adc0_valid = stim[c][10];
      adc1_data  = stim[c][21:12];
      adc1_valid = stim[c][22];
    end
    adc0_valid = 0;
    adc1_valid = 0;
    stimulus_passes++;
  endtask

  function automatic int signed_difference(logic [15:0] value, logic [15:0] truth);
    return int'(value) - int'(truth);
  endfunction

  task automatic run_adc_valid_pause();
    logic [31:0] data;
    bit          model_exact = 1;
    int          counts [2];
    int          exact_records, valid_frames, off_truth, worst_position, worst_velocity;
    int          position_error, velocity_error;
    logic [63:0] expected, record;
    logic [31:0] truth;

    if ($value$plusargs("model_exact=%d", model_exact)) ;
    counts[0] = int'(meta[1]);
    counts[1] = int'(meta[2]);
    if (meta[14] != 1 || counts[0] > RECORDS_MAX || counts[1] > RECORDS_MAX) begin
      fail($sformatf("case %s: needs true values and at most %0d records a reader", case_dir, RECORDS_MAX));
      finish_run();
    end
    $readmemh({case_dir, "/rec0.hex"}, model_records0, 0, counts[0] - 1);
    $readmemh({case_dir, "/rec1.hex"}, model_records1, 0, counts[1] - 1);
    $readmemh({case_dir, "/truth0.hex"}, truth0, 0, counts[0] - 1);
    $readmemh({case_dir, "/truth1.hex"}, truth1, 0, counts[1] - 1);

    link_capture = 1;
    apply_config();
    fork play_once(); join_none

    // the first sample after the reset carries a gap, so the gap bits are cleared once streaming
    repeat (4000) @(posedge clk_core);
    write_reg(ch_addr(0, O_CH_STATUS), 32'h2);
    write_reg(ch_addr(1, O_CH_STATUS), 32'h2);
    wait (stimulus_passes == 1);
    repeat (DRAIN_WAIT) @(posedge clk_core);

    for (int reader = 0; reader < 2; reader++) begin
      read_reg(ch_addr(reader, O_CH_STATUS), data);
      figure($sformatf("reader%0d_gap_seen_after_pauses", reader), int'(data[1]));
      exact_records = 0;
      valid_frames = 0;
      off_truth = 0;
      worst_position = 0;
      worst_velocity = 0;
      if (link_records[reader].size() != counts[reader])
        fail($sformatf("reader %0d: %0d records on the link, the model makes %0d", reader, link_records[reader].size(),
                       counts[reader]));
      foreach (link_records[reader][i]) begin
        if (i >= counts[reader]) break;
        record = link_records[reader][i];
        expected = reader == 0 ? model_records0[i] : model_records1[i];
        truth = reader == 0 ? truth0[i] : truth1[i];
        if (record === expected) exact_records++;
        else if (model_exact) fail($sformatf("reader %0d record %0d: %h, the model gives %h", reader, i, record, expected));
        else $display("NOTE reader %0d record %0d: %h, the model gives %h", reader, i, record, expected);
        if (record[63:62] != 2'b01 || record[60]) continue;
        valid_frames++;
        position_error = signed_difference(record[31:16], truth[31:16]);
        velocity_error = signed_difference(record[15:0], truth[15:0]);
        if (position_error < 0 ? -position_error > worst_position : position_error > worst_position)
          worst_position = position_error < 0 ? -position_error : position_error;
        if (velocity_error < 0 ? -velocity_error > worst_velocity : velocity_error > worst_velocity)
          worst_velocity = velocity_error < 0 ? -velocity_error : velocity_error;
        if (position_error > POSITION_TOLERANCE || position_error < -POSITION_TOLERANCE ||
            velocity_error > VELOCITY_TOLERANCE || velocity_error < -VELOCITY_TOLERANCE) begin
          off_truth++;
          fail($sformatf("reader %0d frame %0d valid with position %0d and velocity %0d, the tape gives %0d and %0d (%0d, %0d)",
                         reader, record[55:44], record[31:16], record[15:0], truth[31:16], truth[15:0], position_error,
                         velocity_error));
        end
      end
      figure($sformatf("reader%0d_records", reader), link_records[reader].size());
      figure($sformatf("reader%0d_records_as_model", reader), exact_records);
      figure($sformatf("reader%0d_valid_frames", reader), valid_frames);
      figure($sformatf("reader%0d_valid_frames_off_tape", reader), off_truth);
      figure($sformatf("reader%0d_worst_position_error", reader), worst_position);
      figure($sformatf("reader%0d_worst_velocity_error", reader), worst_velocity);
      if (valid_frames < VALID_FRAMES_LEAST)
        fail($sformatf("reader %0d: %0d valid frame records, at least %0d needed", reader, valid_frames, VALID_FRAMES_LEAST));
    end
  endtask

  // RUN 6: LOCK CLEAR HELD ACROSS A DISABLE
  // Three short frames in a row clear the lock of a reader, five times on each reader. Each clear meets
  // one disable: forced in the cycle of the clear (the clear is held until the re-enable), written to
  // CONFIG inside the first frame after the clear or after the first frame that passes, or forced for a
  // few cycles at those two points, so that the frame with the gap stays inside the length window. A
  // reference of the relock rule follows the frame closes, and the lock bit must equal the loop's lock
  // masked by the reference's wait in every cycle.
  localparam int CLEARS_PER_READER = 5;
  localparam int RELOCK_WAIT_LIMIT = 40000;  // core cycles from a clear, about ten frames
  localparam int FORCED_LENGTH     = 300;    // core cycles of the disable aimed at the clear
  localparam int SHORTEST_FRAME    = 955;
  localparam int LONGEST_FRAME     = 965;

  bit lock_checks = 0;
  int reference_slips [2];
  bit reference_wait [2];
  int reference_passes [2];
  int reference_clears [2];
  int frames_in_wait [2];
  int gap_frames_in_wait [2];
  int gap_frames_inside_window [2];
  int lock_bit_errors = 0;               // core cycles with a wrong lock bit
  bit lock_wrong [2];
  bit lock_was_wrong [2];

  function automatic bit frame_closing(int reader);
    return reader == 0 ? dut.u_channel0.u_frame_buffer.frame_close : dut.u_channel1.u_frame_buffer.frame_close;
  endfunction

  function automatic int frame_length(int reader);
    return reader == 0 ? int'(dut.u_channel0.u_frame_buffer.frame_count) : int'(dut.u_channel1.u_frame_buffer.frame_count);
  endfunction

  // A frame holds a gap when one of its samples, or the sample that ends it, carries the gap flag.
  function automatic bit frame_holds_gap(int reader);
    return reader == 0 ? dut.u_channel0.u_frame_buffer.frame_gap | dut.u_channel0.u_frame_buffer.eq_gap :
                         dut.u_channel1.u_frame_buffer.frame_gap | dut.u_channel1.u_frame_buffer.eq_gap;
  endfunction

  function automatic logic lock_bit(int reader);
    return reader == 0 ? dut.u_channel0.lock : dut.u_channel1.lock;
  endfunction

  function automatic logic loop_lock(int reader);
    return reader == 0 ? dut.u_channel0.loop_lock : dut.u_channel1.loop_lock;
  endfunction

  function automatic int lock_score(int reader);
    return reader == 0 ? int'(dut.u_channel0.u_timing_loop.u_phase_detector.score) :
                         int'(dut.u_channel1.u_timing_loop.u_phase_detector.score);
  endfunction

  // Three frames in a row outside the length window and without a gap clear the lock. From then the bit
  // reads 0 until two frames in a row close inside the window without a gap.
  always @(posedge clk_core) begin
    bit closing [2];
    bit outside, gap;
    for (int reader = 0; reader < 2; reader++) begin
      closing[reader] = frame_closing(reader);
      if (closing[reader]) begin
        outside = frame_length(reader) < SHORTEST_FRAME || frame_length(reader) > LONGEST_FRAME;
        gap = frame_holds_gap(reader);
        reference_slips[reader] = outside && !gap ? reference_slips[reader] + 1 : 0;
        if (reference_slips[reader] == 3) begin
          reference_slips[reader] = 0;
          reference_wait[reader] = 1;
          reference_passes[reader] = 0;
          reference_clears[reader]++;
        end else if (reference_wait[reader]) begin
          frames_in_wait[reader]++;
          gap_frames_in_wait[reader] += int'(gap);
          gap_frames_inside_window[reader] += int'(gap && !outside);
          $display("NOTE reader %0d frame closed in the relock wait: %0d grid samples%s", reader, frame_length(reader),
                   gap ? ", with a gap" : "");
          reference_passes[reader] = !outside && !gap ? reference_passes[reader] + 1 : 0;
          if (reference_passes[reader] == 2) reference_wait[reader] = 0;
        end
      end
    end
    #1;
    // one line for each stretch of wrong cycles
    if (lock_checks)
      for (int reader = 0; reader < 2; reader++) begin
        lock_wrong[reader] = lock_bit(reader) !== (loop_lock(reader) & !reference_wait[reader]);
        if (lock_wrong[reader]) begin
          lock_bit_errors++;
          if (!lock_was_wrong[reader])
            fail($sformatf("reader %0d lock bit %b, loop lock %b with the relock wait %0s", reader, lock_bit(reader),
                           loop_lock(reader), reference_wait[reader] ? "set" : "over"));
        end
        lock_was_wrong[reader] = lock_wrong[reader];
      end
  end

  logic [31:0] config_value = 32'h3;

  task automatic set_enable(int reader, bit on);
    config_value[reader] = on;
    write_reg(A_CONFIG, config_value);
  endtask

  // Reads STATUS and CH_STATUS, whose lock bits must both give the expected value.
  task automatic expect_lock_registers(int reader, bit expected, string what);
    logic [31:0] status, channel_status;
    read_reg(A_STATUS, status);
    read_reg(ch_addr(reader, O_CH_STATUS), channel_status);
    if (status[reader] !== expected || channel_status[0] !== expected)
      fail($sformatf("reader %0d %s: STATUS %h and CH_STATUS %h, lock bit %b expected", reader, what, status,
                     channel_status, expected));
  endtask

  task automatic wait_clear(int reader, int number);
    int waited = 0;
    while (reference_clears[reader] < number) begin
      @(posedge clk_core);
      #1;
      if (++waited > 4 * RELOCK_WAIT_LIMIT) begin
        fail($sformatf("reader %0d: no lock clear in %0d core cycles", reader, waited));
        finish_run();
      end
    end
  endtask

  task automatic wait_relock(int reader, string what);
    int waited = 0;
    while (reference_wait[reader] || !loop_lock(reader)) begin
      @(posedge clk_core);
      if (++waited > RELOCK_WAIT_LIMIT) begin
        fail($sformatf("reader %0d did not lock again within %0d core cycles (%s)", reader, RELOCK_WAIT_LIMIT, what));
        return;
      end
    end
    repeat (20) @(posedge clk_core);
    expect_lock_registers(reader, 1'b1, {"after the relock, ", what});
  endtask

  // A disable forced for a few cycles, shorter than a register write allows.
  task automatic forced_disable(int reader, int length);
    @(posedge clk_core);
    #2;
    enable_forced = dut.u_register_file.channel_enable;
    enable_forced[reader] = 1'b0;
    force dut.u_register_file.channel_enable = enable_forced;
    repeat (length) @(posedge clk_core);
    #2;
    enable_forced[reader] = 1'b1;
    #0.1;
    release dut.u_register_file.channel_enable;
    #0.1;
    if (dut.u_register_file.channel_enable !== config_value[1:0])
      fail($sformatf("channel_enable is %b after the release", dut.u_register_file.channel_enable));
  endtask

  task automatic clear_trial(int reader, int kind, int number);
    int    passes, length, first_tick;
    string what;

    if (reference_clears[reader] >= number) begin
      fail($sformatf("reader %0d: clear %0d came before its trial", reader, number));
      return;
    end

    if (kind == 0) begin
      // the clear and a disable in one cycle
      what = "disable in the cycle of the clear";
      forever begin
        @(posedge clk_core);
        #1;
        if (reader == 0 ? dut.u_channel0.u_frame_buffer.slip_unlock : dut.u_channel1.u_frame_buffer.slip_unlock) break;
      end
      #1;
      enable_forced = dut.u_register_file.channel_enable;
      enable_forced[reader] = 1'b0;
      force dut.u_register_file.channel_enable = enable_forced;
      figure($sformatf("reader%0d_score_at_clear", reader), lock_score(reader));
      repeat (FORCED_LENGTH / 2) @(posedge clk_core);
      if (reference_wait[reader] !== 1'b1) fail($sformatf("reader %0d: the clear was not seen", reader));
      expect_lock_registers(reader, 1'b0, "while disabled after the clear");
      repeat (FORCED_LENGTH / 2) @(posedge clk_core);
      #2;
      enable_forced[reader] = 1'b1;
      #0.1;
      release dut.u_register_file.channel_enable;
      #0.1;
      if (dut.u_register_file.channel_enable !== config_value[1:0])
        fail($sformatf("channel_enable is %b after the release", dut.u_register_file.channel_enable));

      // the held clear reaches the score at the first datapath edge after the re-enable
      first_tick = 0;
      do begin
        @(posedge clk_core);
        #1;
        first_tick++;
      end while (!datapath_clock(reader) && first_tick < 8);
      if (!datapath_clock(reader)) fail($sformatf("reader %0d: no datapath clock edge after the re-enable", reader));
      if (lock_score(reader) > 1 || loop_lock(reader) !== 1'b0)
        fail($sformatf("reader %0d: score %0d and loop lock %b after the re-enable, the held clear was lost", reader,
                       lock_score(reader), loop_lock(reader)));
      figure($sformatf("reader%0d_score_after_reenable", reader), lock_score(reader));
    end else begin
      wait_clear(reader, number);
      if (kind == 1 || kind == 3) begin
        what = "disable in the first frame after the clear";
        repeat (1500) @(posedge clk_core);
      end else begin
        what = "disable after the first frame that passes";
        passes = 0;
        while (reference_passes[reader] == 0) begin
          @(posedge clk_core);
          if (++passes > RELOCK_WAIT_LIMIT) begin
            fail($sformatf("reader %0d: no frame passed after the clear", reader));
            break;
          end
        end
        repeat (800) @(posedge clk_core);
        if (reference_passes[reader] != 1) fail($sformatf("reader %0d: %0d passes before the disable", reader, reference_passes[reader]));
      end
      if (kind <= 2) begin
        length = rand_range(20, 400);
        set_enable(reader, 0);
        expect_lock_registers(reader, 1'b0, {"disabled, ", what});
        repeat (length) @(posedge clk_core);
        set_enable(reader, 1);
      end else begin
        length = rand_range(2, 8);
        what = $sformatf("%s, forced for %0d cycles", what, length);
        forced_disable(reader, length);
        expect_lock_registers(reader, 1'b0, {"after a short disable, ", what});
      end
    end
    $display("NOTE reader %0d clear %0d: %s", reader, number, what);
    wait_relock(reader, what);
  endtask

  task automatic run_lock_clear_disable();
    int readers [10] = '{0, 1, 0, 1, 0, 1, 0, 1, 0, 1};
    int kinds [10]   = '{0, 3, 1, 4, 2, 0, 3, 2, 4, 1};
    apply_config();
    fork play_once(); join_none
    lock_checks = 1;
    for (int trial = 0; trial < 2 * CLEARS_PER_READER; trial++) clear_trial(readers[trial], kinds[trial], trial / 2 + 1);
    for (int reader = 0; reader < 2; reader++) begin
      figure($sformatf("reader%0d_lock_clears", reader), reference_clears[reader]);
      figure($sformatf("reader%0d_frames_in_relock_wait", reader), frames_in_wait[reader]);
      figure($sformatf("reader%0d_gap_frames_in_relock_wait", reader), gap_frames_in_wait[reader]);
      figure($sformatf("reader%0d_gap_frames_inside_window", reader), gap_frames_inside_window[reader]);
      if (gap_frames_inside_window[reader] == 0)
        fail($sformatf("reader %0d: no frame with a gap closed inside the length window in a relock wait", reader));
      if (reference_clears[reader] != CLEARS_PER_READER)
        fail($sformatf("reader %0d: %0d lock clears, %0d expected", reader, reference_clears[reader], CLEARS_PER_READER));
      if (gap_frames_in_wait[reader] < CLEARS_PER_READER)
        fail($sformatf("reader %0d: %0d frames with a gap in the relock waits", reader, gap_frames_in_wait[reader]));
    end
    figure("lock_bit_errors", lock_bit_errors);
  endtask

  // RUN 7: STROBES AROUND A DISABLE
  // A reader is disabled in each phase of the grid-sample cadence, counted from the edge at which the
  // equalizer's gated clock loads a grid sample and from the edge at which the conditioner's level stage
  // loads an input sample. Once the units have drained after the re-enable, the DC estimate must hold
  // exactly the samples that reached the timing loop, every equalized sample must have reached the
  // detector, and every decision must match the trellis of the equalized samples.
  int strobe_trials = 0;

  function automatic int anchor_cycle(int reader, int anchor);
    if (reader == 0) return anchor == 0 ? strobes0.equalizer_load_cycle : strobes0.level_load_cycle;
    return anchor == 0 ? strobes1.equalizer_load_cycle : strobes1.level_load_cycle;
  endfunction

  function automatic int strobe_cycle(int reader);
    return reader == 0 ? strobes0.cycles : strobes1.cycles;
  endfunction

  function automatic int drained_checks(int reader, int kind);
    if (reader == 0) return kind == 0 ? strobes0.detector_checks : strobes0.conditioner_checks;
    return kind == 0 ? strobes1.detector_checks : strobes1.conditioner_checks;
  endfunction

  task automatic wait_loop_lock(int reader);
    int waited = 0;
    while (loop_lock(reader) !== 1'b1) begin
      @(posedge clk_core);
      if (++waited > LOCK_WAIT) begin
        fail($sformatf("reader %0d did not lock in %0d core cycles", reader, LOCK_WAIT));
        finish_run();
      end
    end
  endtask

  task automatic strobe_trial(int reader, int anchor, int offset, int length);
    int    waited = 0;
    int    detector_before = drained_checks(reader, 0);
    int    conditioner_before = drained_checks(reader, 1);
    int    errors_before = reader == 0 ? strobes0.errors : strobes1.errors;
    string what = $sformatf("%s load, offset %0d, %0d cycles", anchor == 0 ? "equalizer" : "level stage", offset, length);

    wait_loop_lock(reader);

    // the anchor edge, seen once the monitor has looked at it
    forever begin
      @(posedge clk_core);
      #1.5;
      if (anchor_cycle(reader, anchor) == strobe_cycle(reader)) break;
      if (++waited > EVENT_WAIT) begin
        fail($sformatf("reader %0d: no %s load in %0d core cycles", reader, anchor == 0 ? "equalizer" : "level stage",
                       EVENT_WAIT));
        return;
      end
    end

    // Forcing the flop 2 ns after an edge acts as if it had been written at that edge.
    #0.5;
    repeat (offset) begin
      @(posedge clk_core);
      #2;
    end
    enable_forced = dut.u_register_file.channel_enable;
    enable_forced[reader] = 1'b0;
    force dut.u_register_file.channel_enable = enable_forced;
    repeat (length) @(posedge clk_core);

    #2;
    enable_forced[reader] = 1'b1;
    #0.1;
    release dut.u_register_file.channel_enable;
    #0.1;
    if (dut.u_register_file.channel_enable !== 2'b11)
      fail($sformatf("channel_enable is %b after the release", dut.u_register_file.channel_enable));

    repeat (STROBE_SETTLE) @(posedge clk_core);
    strobe_trials++;
    $display("NOTE strobe trial reader %0d: %s, %0d mismatches", reader, what,
             (reader == 0 ? strobes0.errors : strobes1.errors) - errors_before);
    if (drained_checks(reader, 0) == detector_before)
      fail($sformatf("reader %0d: the detector never drained after the re-enable (%s)", reader, what));
    if (drained_checks(reader, 1) == conditioner_before)
      fail($sformatf("reader %0d: the conditioner never drained after the re-enable (%s)", reader, what));
    wait_record_after(reader, what);
  endtask

  task automatic run_disable_strobe();
    apply_config();
    disable_checks = 1;
    strobe_checks = 1;
    while (monitor0.records_made < FIRST_RECORDS || monitor1.records_made < FIRST_RECORDS) begin
      @(posedge clk_core);
      if (core_cycle > 10 * RECORD_WAIT) begin
        fail("the readers made no records before the trials");
        finish_run();
      end
    end

    for (int round = 0; round < STROBE_ROUNDS; round++)
      for (int reader = 0; reader < 2; reader++)
        for (int anchor = 0; anchor < 2; anchor++)
          for (int offset = 0; offset < (anchor == 0 ? 4 : 2); offset++)
            strobe_trial(reader, anchor, offset, rand_range(STROBE_SHORTEST, 40));

    repeat (100) @(posedge clk_core);
    monitor0.final_check();
    monitor1.final_check();
    figure("strobe_trials", strobe_trials);
    figure("stimulus_passes", stimulus_passes);
    monitor0.report();
    monitor1.report();
    strobes0.report();
    strobes1.report();
    if (strobes0.decisions_checked == 0 || strobes1.decisions_checked == 0) fail("no detector decision was checked");
  endtask

  // RUN 8: REGISTER-PORT RESET AS THE REGISTER FILE SAMPLES THE REQUEST
  // rst_reg_n clears the bridge's acc_req asynchronously. A copy of the register file's acc_req delayed by
  // PATH_DELAY stands for the longer of its sampled paths. At an edge where the copy still holds the request
  // and the signal itself has already fallen, the flop at the end of that path takes what the request would
  // have given it: acc_busy for a channel address, bit 0 of channel_enable for a CONFIG write. The copy
  // follows the sampled signal itself, so a request that changes only at clock edges leaves it idle.
  logic acc_req_delayed = 0;
  bit   request_race_on = 0;
  int   request_races = 0, request_trials = 0, request_aimed = 0;

  always @(dut.u_register_file.acc_req) acc_req_delayed <= #(PATH_DELAY) dut.u_register_file.acc_req;

  function automatic bit channel_address(logic [11:0] addr);
    return (addr >= 12'h040 && addr < 12'h0C0) || (addr >= 12'h400 && addr < 12'hE00);
  endfunction

  always @(posedge clk_core) begin
    logic [11:0] addr;
    logic [31:0] wdata;
    logic        write;
    if (request_race_on && acc_req_delayed === 1'b1 && dut.u_register_file.acc_req === 1'b0) begin
      addr = dut.u_register_file.acc_addr;
      wdata = dut.u_register_file.acc_wdata;
      write = dut.u_register_file.acc_write;
      request_races++;
      #0.05;
      if (channel_address(addr)) begin
        force dut.u_register_file.acc_busy = 1'b1;
        #0.01;
        release dut.u_register_file.acc_busy;
      end else if (write && addr == A_CONFIG) begin
        force dut.u_register_file.channel_enable = {dut.u_register_file.channel_enable[1], wdata[0]};
        #0.01;
        release dut.u_register_file.channel_enable;
      end
      $display("NOTE request race at the edge before %t, address %h: %s", $realtime, addr,
               channel_address(addr) ? "acc_busy took the request" : "bit 0 of channel_enable took the write");
    end
  end

  task automatic wait_register_file(string signal);
    int waited = 0;
    forever begin
      @(posedge clk_core);
      #0.1;
      if (signal == "acc_req" ? dut.u_register_file.acc_req === 1'b1 : dut.u_register_file.acc_done === 1'b1) break;
      if (++waited > 4 * ACK_TIMEOUT) begin
        fail($sformatf("register_file never showed %s", signal));
        finish_run();
      end
    end
  endtask

  task automatic request_race_trial(logic [11:0] addr, real lead, logic [31:0] old_written, logic [31:0] new_written);
    int          target = field_index(addr);
    logic [31:0] old_value = field_read(fields[target], old_written);
    logic [31:0] new_value = field_read(fields[target], new_written);
    string       what = $sformatf("write %h to %h, rst_reg_n %0.2f ns before the edge that samples acc_req", new_written,
                                  addr, lead);

    write_reg(addr, old_written);
    shadow[target] = old_value;

    @(negedge clk_reg);
    raise_request(1, addr, new_written);
    trial_note = what;
    wait_register_file("acc_req");
    #(CORE_PERIOD - 0.1 - lead);
    request_aimed += int'(dut.u_register_file.acc_req === 1'b1);
    rst_reg_n = 0;
    #1;
    reg_req = 0;
    #(REG_PERIOD * RACE_HOLD_CYCLES);
    rst_reg_n = 1;
    repeat (3) @(posedge clk_reg);

    request_trials++;
    check_registers(target, old_value, new_value, what);
    trial_note = "";
  endtask

  task automatic run_reg_reset_race();
    real         leads [7] = '{0.05, 0.1, 0.2, 0.25, 0.5, 1.0, 6.0};
    logic [31:0] data;
    build_fields();

    // a distinct value in every RW register, both readers disabled
    foreach (fields[i]) begin
      data = fields[i].addr == A_CONFIG ? 32'h0 : 32'h2468_ACE1 * (i + 3);
      write_reg(fields[i].addr, data);
      shadow[i] = field_read(fields[i], data);
    end

    request_race_on = 1;
    foreach (leads[l]) begin
      request_race_trial(A_CONFIG, leads[l], 32'h2, 32'h1);
      request_race_trial(A_CONFIG, leads[l], 32'h1, 32'h2);
      request_race_trial(ch_addr(0, O_STEP), leads[l], rand32() | 32'h1, rand32() & ~32'h1);
    end
    request_race_on = 0;

    // the port still takes writes and reads
    write_reg(A_SCRATCH, 32'h5A5A_0F0F);
    expect_reg(A_SCRATCH, 32'h5A5A_0F0F, "SCRATCH after the trials");
    expect_reg(A_ID, ID_VALUE, "ID after the trials");

    figure("trials", request_trials);
    figure("reset_with_request_before_the_edge", request_aimed);
    figure("edges_where_the_delayed_path_differed", request_races);
    figure("writes_done", writes_done);
    figure("writes_not_done", writes_not_done);
    if (request_aimed < request_trials) fail($sformatf("%0d of %0d resets fell with acc_req low", request_trials - request_aimed,
                                                     request_trials));
  endtask

  // RUN 9: CORE RESET AS THE BRIDGE SAMPLES THE ACKNOWLEDGE
  // rst_core_n clears register_file's acc_done and acc_rdata asynchronously. The bridge's acc_done input
  // takes a copy of acc_done delayed by PATH_DELAY, while acc_rdata reaches it at once. The copy follows the
  // register file's output itself, so an acknowledge that changes only at clock edges leaves it idle.
  logic acc_done_delayed = 0;
  int   done_trials = 0, done_aimed = 0, done_old = 0, done_later = 0;

  always @(dut.u_register_file.acc_done) acc_done_delayed <= #(PATH_DELAY) dut.u_register_file.acc_done;

  task automatic done_race_trial(logic [11:0] addr, real lead, logic [31:0] old_value, logic [31:0] later_value);
    logic [31:0] data, scratch;
    string       what = $sformatf("read of %h, rst_core_n %0.2f ns before the edge that samples acc_done", addr, lead);

    if (addr != A_ID) write_reg(addr, old_value);

    @(negedge clk_reg);
    raise_request(0, addr, 0);
    trial_note = what;
    wait_register_file("acc_done");
    #(CORE_PERIOD - 0.1 - lead);
    done_aimed += int'(dut.u_register_file.acc_done === 1'b1);
    rst_core_n = 0;
    repeat (RACE_HOLD_CYCLES) @(posedge clk_reg);
    rst_core_n = 1;
    complete_access(data);
    trial_note = "";
    done_trials++;
    if (data === old_value) done_old++;
    else if (data === later_value) done_later++;
    else fail($sformatf("%s: acknowledged with %h, neither the old read %h nor the later one %h", what, data, old_value,
                        later_value));

    // the port still takes writes and reads
    scratch = rand32();
    write_reg(A_SCRATCH, scratch);
    expect_reg(A_SCRATCH, scratch, {"SCRATCH after ", what});
    expect_reg(A_ID, ID_VALUE, {"ID after ", what});
  endtask

  task automatic run_core_reset_race();
    real leads [6] = '{0.05, 0.1, 0.2, 0.25, 0.5, 2.0};
    force dut.u_reg_bridge.acc_done = acc_done_delayed;
    foreach (leads[l]) begin
      done_race_trial(ch_addr(0, O_STEP), leads[l], rand32() | 32'h1, 32'h4000_0000);
      done_race_trial(A_ID, leads[l], ID_VALUE, ID_VALUE);
    end
    release dut.u_reg_bridge.acc_done;
    figure("trials", done_trials);
    figure("reset_with_acknowledge_before_the_edge", done_aimed);
    figure("old_reads", done_old);
    figure("later_reads", done_later);
    figure("requests", requests_seen);
    figure("acknowledges", acknowledges_seen);
    if (requests_seen != acknowledges_seen)
      fail($sformatf("%0d requests raised, %0d acknowledged", requests_seen, acknowledges_seen));
    if (done_aimed < done_trials) fail($sformatf("%0d of %0d resets fell with acc_done low", done_trials - done_aimed,
                                               done_trials));
  endtask

  // RUN 10: CORE RESET AS THE REGISTER FILE LOADS A READ
  // rst_core_n clears SCRATCH, CONFIG and the channel registers asynchronously. The odd bits of the word
  // that register_file loads into acc_rdata take a copy of their source delayed by PATH_DELAY, and so does
  // the channel's acc_done, so a reset just ahead of the loading edge loads a mix of old and cleared bits.
  // The channel path is forced for the whole run, because its copies follow the channel's own ports and
  // lag only by PATH_DELAY. local_data serves every shared address, so it is forced only around the edge.
  localparam logic [31:0] TORN_BITS = 32'hAAAA_AAAA;
  localparam real         LOAD_VIEW = 2.0 * PATH_DELAY;   // ns after an edge, once the delayed copies settle

  logic [11:0] torn_address = A_SCRATCH;
  logic [31:0] shared_word;
  logic [31:0] shared_word_delayed = 0;
  logic [31:0] channel_rdata_delayed = 0;
  logic        channel_done_delayed = 0;
  int          torn_trials = 0, torn_loads = 0, torn_old = 0, torn_later = 0;

  assign shared_word = torn_address == A_CONFIG ? {30'd0, dut.u_register_file.channel_enable}
                                                : dut.u_register_file.scratch;

  always @(shared_word) shared_word_delayed <= #(PATH_DELAY) shared_word;
  always @(dut.u_channel0.u_channel_registers.acc_rdata)
    channel_rdata_delayed <= #(PATH_DELAY) dut.u_channel0.u_channel_registers.acc_rdata;
  always @(dut.u_channel0.u_channel_registers.acc_done)
    channel_done_delayed <= #(PATH_DELAY) dut.u_channel0.u_channel_registers.acc_done;

  // Returns LOAD_VIEW after the edge before the one at which register_file loads acc_rdata for the read.
  task automatic wait_read_load();
    int waited = 0;
    forever begin
      @(posedge clk_core);
      #(LOAD_VIEW);
      if (dut.u_register_file.local_access === 1'b1 ||
          (dut.u_register_file.acc_busy === 1'b1 && dut.u_register_file.channel_acc_done[0] === 1'b1)) break;
      if (++waited > 4 * ACK_TIMEOUT) begin
        fail("register_file never loaded acc_rdata for the read");
        finish_run();
      end
    end
  endtask

  task automatic torn_read_trial(logic [11:0] addr, real lead, logic [31:0] old_value, logic [31:0] later_value);
    logic [31:0] data, loaded, scratch;
    int          acknowledges;
    bit          shared, torn;
    string       what = $sformatf("read of %h, rst_core_n %0.2f ns before the edge that loads acc_rdata", addr, lead);

    shared = addr == A_SCRATCH || addr == A_CONFIG;
    torn_address = addr;
    write_reg(addr, old_value);

    @(negedge clk_reg);
    acknowledges = acknowledges_seen;
    raise_request(0, addr, 0);
    trial_note = what;
    wait_read_load();
    #(CORE_PERIOD - LOAD_VIEW - lead);
    if (shared) force dut.u_register_file.local_data = (shared_word_delayed & TORN_BITS) | (shared_word & ~TORN_BITS);
    rst_core_n = 0;

    // the word loaded at the edge
    @(posedge clk_core);
    #(LOAD_VIEW);
    loaded = dut.u_register_file.acc_rdata;
    torn = dut.u_register_file.acc_done === 1'b1 && loaded !== old_value && loaded !== later_value;
    torn_loads += int'(torn);
    if (shared) release dut.u_register_file.local_data;
    if (lead < PATH_DELAY && !torn)
      fail($sformatf("%s: register_file loaded %h with acc_done %b, not a mix of the old read %h and the later one %h",
                     what, loaded, dut.u_register_file.acc_done, old_value, later_value));
    else if (torn)
      $display("NOTE %s: register_file loaded the mixed word %h", what, loaded);

    repeat (RACE_HOLD_CYCLES) @(posedge clk_reg);
    rst_core_n = 1;
    complete_access(data);
    trial_note = "";
    torn_trials++;
    if (acknowledges_seen - acknowledges != 1)
      fail($sformatf("%s: %0d acknowledges for one request", what, acknowledges_seen - acknowledges));
    if (data === old_value) torn_old++;
    else if (data === later_value) torn_later++;
    else fail($sformatf("%s: acknowledged with %h, neither the old read %h nor the later one %h", what, data, old_value,
                        later_value));

    // the port still takes writes and reads
    scratch = rand32();
    write_reg(A_SCRATCH, scratch);
    expect_reg(A_SCRATCH, scratch, {"SCRATCH after ", what});
    expect_reg(A_ID, ID_VALUE, {"ID after ", what});
  endtask

  task automatic run_core_reset_torn_read();
    real leads [6] = '{0.05, 0.1, 0.2, 0.25, 0.5, 2.0};
    int  close_leads = 0;
    force dut.u_register_file.channel0_acc_rdata = (channel_rdata_delayed & TORN_BITS) |
                                                   (dut.u_channel0.u_channel_registers.acc_rdata & ~TORN_BITS);
    force dut.u_register_file.channel_acc_done = {dut.u_channel1.u_channel_registers.acc_done, channel_done_delayed};

    // Each old value has bit 0 and bit 1 set, so that its mix with a cleared word is neither it nor the
    // reset value.
    foreach (leads[l]) begin
      torn_read_trial(A_SCRATCH, leads[l], rand32() | 32'h3, 32'h0);
      torn_read_trial(A_CONFIG, leads[l], 32'h3, 32'h0);
      torn_read_trial(ch_addr(0, O_STEP), leads[l], rand32() | 32'h3, 32'h4000_0000);
      close_leads += leads[l] < PATH_DELAY ? 3 : 0;
    end
    release dut.u_register_file.channel0_acc_rdata;
    release dut.u_register_file.channel_acc_done;

    figure("trials", torn_trials);
    figure("mixed_words_loaded", torn_loads);
    figure("old_reads", torn_old);
    figure("later_reads", torn_later);
    figure("requests", requests_seen);
    figure("acknowledges", acknowledges_seen);
    if (requests_seen != acknowledges_seen)
      fail($sformatf("%0d requests raised, %0d acknowledged", requests_seen, acknowledges_seen));
    if (torn_loads < close_leads)
      fail($sformatf("%0d of %0d resets inside PATH_DELAY loaded no mixed word", close_leads - torn_loads, close_leads));
  endtask

  // RUN 11: HISTORY READS AGAINST RECORD WRITES
  // A register read of a history window that reaches record_history in the cycle of a record's low word
  // write or of its high word write is held behind the writes and served after them. The bench keeps its
  // own copy of each ring from the record strobes, and the word a read must return is the copy's word at
  // the edge the read arrives. Reads are aimed at the record that follows a close report, at the offset
  // from close report to record seen on earlier frames, and the path from reg_req to record_history is
  // timed for each phase of the clk_reg edges against clk_core.
  localparam int HISTORY_SLOTS      = 128;     // records in each ring
  localparam int HISTORY_FILL       = 128;     // records of each reader before the trials, so every word is known
  localparam int HISTORY_TRIALS     = 96;      // close reports, the readers in turn
  localparam int HISTORY_READ_BOUND = 5;       // core cycles from rd_req to rd_done, behind both record words
  localparam int HISTORY_ACK_BOUND  = 32;      // clk_reg cycles from the request to reg_ack
  localparam int HISTORY_IDLE       = 6;       // clk_reg cycles between reads, so the bridge is idle
  localparam int HISTORY_FILL_WAIT  = 400000;  // core cycles
  localparam int CLOSE_WAIT         = 20000;   // core cycles for a close report
  localparam int OFFSETS_KEPT       = 32;
  localparam int AIM_CHOICES        = 8;

  bit          history_checks = 0;
  logic [31:0] history_shadow [2][2 * HISTORY_SLOTS];
  bit          history_known [2][2 * HISTORY_SLOTS];
  int          history_slot [2];
  int          history_records [2];
  bit          history_valid_last [2];
  longint      history_take_time [2];
  longint      history_close_time [2];
  int          history_offsets [2][$];
  int          history_age [2] = '{-1, -1};
  bit          history_pending_last [2];
  int          history_reads_held [2];
  int          history_met_low [2];
  int          history_met_high [2];
  longint      history_latency [longint];
  int          history_latency_changes = 0;

  // the read in flight
  bit          history_raised = 0;
  int          history_reader = 0;
  int          history_word = 0;
  longint      history_raise_time = 0;
  bit          history_arrived = 0;
  longint      history_arrival = 0;
  bit          history_met_write = 0;
  logic [31:0] history_expected;

  int          history_reads = 0;
  int          history_aimed = 0;
  int          history_out_of_reach = 0;
  int          history_off_aim = 0;

  function automatic logic [11:0] history_addr(int reader, int word);
    return 12'(12'hC00 + 'h100 * reader + word);
  endfunction

  function automatic logic close_report(int reader);
    return reader == 0 ? dut.u_channel0.fc_valid : dut.u_channel1.fc_valid;
  endfunction

  function automatic logic record_strobe(int reader);
    return reader == 0 ? dut.u_channel0.rec_valid : dut.u_channel1.rec_valid;
  endfunction

  function automatic logic [63:0] record_word(int reader);
    return reader == 0 ? dut.u_channel0.rec_data : dut.u_channel1.rec_data;
  endfunction

  function automatic logic history_request(int reader);
    return reader == 0 ? dut.u_channel0.u_record_history.rd_req : dut.u_channel1.u_record_history.rd_req;
  endfunction

  function automatic logic history_done(int reader);
    return reader == 0 ? dut.u_channel0.u_record_history.rd_done : dut.u_channel1.u_record_history.rd_done;
  endfunction

  function automatic logic history_held(int reader);
    return reader == 0 ? dut.u_channel0.u_record_history.register_pending :
                         dut.u_channel1.u_record_history.register_pending;
  endfunction

  function automatic longint core_phase(longint time_ps);
    return (time_ps - picoseconds(core_origin)) % picoseconds(CORE_PERIOD);
  endfunction

  // RING COPY AND READ CHECKS
  // Every strobe is seen at the edge that ends its cycle, so a read meets the low word write at the edge
  // of the record strobe and the high word write one edge later.
  always @(posedge clk_core) begin
    longint      now;
    logic [63:0] record;
    int          slot;
    now = picoseconds($realtime);
    for (int reader = 0; reader < 2 && history_checks; reader++) begin
      if (close_report(reader)) history_close_time[reader] = now;

      if (record_strobe(reader) && !history_valid_last[reader]) begin
        record = record_word(reader);
        slot = history_slot[reader];
        history_shadow[reader][2 * slot] = record[31:0];
        history_shadow[reader][2 * slot + 1] = record[63:32];
        history_known[reader][2 * slot] = 1;
        history_known[reader][2 * slot + 1] = 1;
        history_slot[reader] = (slot + 1) % HISTORY_SLOTS;
        history_records[reader]++;
        if (record[63:62] == 2'b01 && history_close_time[reader] > history_take_time[reader]) begin
          history_offsets[reader].push_back(int'((now - history_close_time[reader]) / picoseconds(CORE_PERIOD)));
          if (history_offsets[reader].size() > OFFSETS_KEPT) void'(history_offsets[reader].pop_front());
        end
        history_take_time[reader] = now;
      end
      history_valid_last[reader] = record_strobe(reader);

      if (history_held(reader) && !history_pending_last[reader]) history_reads_held[reader]++;
      history_pending_last[reader] = history_held(reader);

      if (history_done(reader)) begin
        if (history_age[reader] < 0) fail($sformatf("record_history of reader %0d returned a word with no read", reader));
        history_age[reader] = -1;
      end else if (history_age[reader] >= 0 && ++history_age[reader] >= HISTORY_READ_BOUND) begin
        fail($sformatf("read of %h not returned by record_history within %0d core cycles%s",
                       history_addr(reader, history_word), HISTORY_READ_BOUND,
                       history_met_write ? ", it met a record write" : ""));
        history_age[reader] = -1;
      end

      if (history_request(reader)) begin
        if (!history_raised || reader != history_reader || history_arrived) begin
          fail($sformatf("a read reached reader %0d's record_history with no history read of that reader raised", reader));
        end else begin
          history_arrived = 1;
          history_arrival = now;
          history_expected = history_shadow[reader][history_word];
          history_met_low[reader] += int'(now == history_take_time[reader]);
          history_met_high[reader] += int'(now == history_take_time[reader] + picoseconds(CORE_PERIOD));
          history_met_write = now == history_take_time[reader] || now == history_take_time[reader] + picoseconds(CORE_PERIOD);
          if (history_latency.exists(core_phase(history_raise_time)) &&
              history_latency[core_phase(history_raise_time)] != now - history_raise_time)
            history_latency_changes++;
          history_latency[core_phase(history_raise_time)] = now - history_raise_time;
        end
        if (history_age[reader] >= 0)
          fail($sformatf("a second read reached reader %0d's record_history before the first returned", reader));
        history_age[reader] = 0;
      end
    end
  end

  // Raised at a falling clk_reg edge with the port idle, so the path to record_history takes the time
  // learned for the edge's phase.
  task automatic raise_history_read(int reader, int word);
    history_reader = reader;
    history_word = word;
    history_arrived = 0;
    history_met_write = 0;
    history_raise_time = picoseconds($realtime);
    history_raised = 1;
    raise_request(0, history_addr(reader, word), 0);
  endtask

  task automatic complete_history_read(string what);
    logic [31:0] data;
    int          acknowledges = acknowledges_seen;
    int          waited = 0;
    forever begin
      @(posedge clk_reg);
      if (reg_ack === 1'b1) break;
      if (++waited > HISTORY_ACK_BOUND) begin
        fail($sformatf("reg_ack stayed low for %0d clk_reg cycles after a read of %h (%s%s)", HISTORY_ACK_BOUND, reg_addr,
                       what, history_met_write ? ", it met a record write" : ""));
        finish_run();
      end
    end
    data = reg_rdata;
    @(negedge clk_reg);
    reg_req = 0;
    wait_ack(1'b0, "release");
    history_raised = 0;
    history_reads++;
    if (acknowledges_seen - acknowledges != 1)
      fail($sformatf("read of %h (%s): %0d acknowledges for one request", reg_addr, what, acknowledges_seen - acknowledges));
    if (!history_arrived)
      fail($sformatf("read of %h (%s) acknowledged without reaching record_history", reg_addr, what));
    else if (data !== history_expected)
      fail($sformatf("read of %h (%s%s): expected %h, got %h", reg_addr, what,
                     history_met_write ? ", it met a record write" : "", history_expected, data));
  endtask

  // A word of the last record or of the slot that the next record takes, once that slot holds a record.
  function automatic int pick_history_word(int reader);
    int slot = history_slot[reader];
    if (rand32() % 2 == 0 || !history_known[reader][2 * slot]) slot = (slot + HISTORY_SLOTS - 1) % HISTORY_SLOTS;
    return 2 * slot + int'(rand32() % 2);
  endfunction

  task automatic history_trial(int reader);
    longint close, target, first, edge_time, arrival;
    int     offset, chosen, waited;
    string  what;

    repeat (HISTORY_IDLE) @(negedge clk_reg);
    waited = 0;
    forever begin
      @(posedge clk_core);
      if (close_report(reader)) break;
      if (++waited > CLOSE_WAIT) begin
        fail($sformatf("reader %0d made no close report in %0d core cycles", reader, CLOSE_WAIT));
        finish_run();
      end
    end
    close = picoseconds($realtime);
    if (history_offsets[reader].size() == 0) begin
      history_out_of_reach++;
      return;
    end

    // the falling clk_reg edge whose read arrives at the low or the high word write of an offset seen before
    @(negedge clk_reg);
    first = picoseconds($realtime);
    chosen = -1;
    for (int choice = 0; choice < AIM_CHOICES && chosen < 0; choice++) begin
      offset = history_offsets[reader][rand_range(0, history_offsets[reader].size() - 1)];
      target = close + longint'(offset) * picoseconds(CORE_PERIOD);
      for (int k = 0; first + k * picoseconds(REG_PERIOD) <= target && chosen < 0; k++) begin
        edge_time = first + k * picoseconds(REG_PERIOD);
        if (!history_latency.exists(core_phase(edge_time))) continue;
        arrival = edge_time + history_latency[core_phase(edge_time)];
        if (arrival == target || arrival == target + picoseconds(CORE_PERIOD)) chosen = k;
      end
    end
    if (chosen < 0) begin
      history_out_of_reach++;
      return;
    end

    repeat (chosen) @(negedge clk_reg);
    arrival = picoseconds($realtime) + history_latency[core_phase(picoseconds($realtime))];
    raise_history_read(reader, pick_history_word(reader));
    what = $sformatf("reader %0d, aimed %0d core cycles after a close report", reader,
                     (arrival - close) / picoseconds(CORE_PERIOD));
    complete_history_read(what);
    history_aimed++;
    history_off_aim += int'(history_arrival != arrival);
  endtask

  task automatic run_history_read_collision();
    int reader;
    history_checks = 1;
    apply_config();
    fork play_stimulus(); join_none

    // a full ring of records in each history, read at random meanwhile
    while (history_records[0] < HISTORY_FILL || history_records[1] < HISTORY_FILL) begin
      repeat (rand_range(HISTORY_IDLE, 400)) @(negedge clk_reg);
      if (core_cycle > HISTORY_FILL_WAIT) begin
        fail($sformatf("the readers made %0d and %0d records in %0d core cycles, %0d each needed", history_records[0],
                       history_records[1], HISTORY_FILL_WAIT, HISTORY_FILL));
        finish_run();
      end
      reader = rand_range(0, 1);
      if (history_records[reader] == 0) continue;
      raise_history_read(reader, pick_history_word(reader));
      complete_history_read($sformatf("reader %0d, random", reader));
    end
    figure("history_reads_while_filling", history_reads);
    figure("history_phases_timed", history_latency.num());
    if (history_latency.num() == 0) begin
      fail("no read reached record_history to time the path");
      finish_run();
    end

    for (int trial = 0; trial < HISTORY_TRIALS; trial++) history_trial(trial % 2);

    // every word of both rings
    for (reader = 0; reader < 2; reader++)
      for (int word = 0; word < 2 * HISTORY_SLOTS; word++) begin
        repeat (HISTORY_IDLE) @(negedge clk_reg);
        raise_history_read(reader, word);
        complete_history_read($sformatf("reader %0d, ring read back", reader));
      end

    figure("history_reads", history_reads);
    figure("history_aimed_reads", history_aimed);
    figure("history_aims_out_of_reach", history_out_of_reach);
    figure("history_reads_off_aim", history_off_aim);
    figure("history_latency_changes", history_latency_changes);
    for (reader = 0; reader < 2; reader++) begin
      figure($sformatf("reader%0d_records", reader), history_records[reader]);
      figure($sformatf("reader%0d_reads_met_low_word_write", reader), history_met_low[reader]);
      figure($sformatf("reader%0d_reads_met_high_word_write", reader), history_met_high[reader]);
      figure($sformatf("reader%0d_reads_held", reader), history_reads_held[reader]);
      if (history_reads_held[reader] == 0)
        fail($sformatf("no read of reader %0d's history was held behind a record write", reader));
      if (history_reads_held[reader] != history_met_low[reader] + history_met_high[reader])
        fail($sformatf("%0d reads of reader %0d's history met a record write, %0d were held", history_met_low[reader] +
                       history_met_high[reader], reader, history_reads_held[reader]));
    end
    figure("requests", requests_seen);
    figure("acknowledges", acknowledges_seen);
    if (requests_seen != acknowledges_seen)
      fail($sformatf("%0d requests raised, %0d acknowledged", requests_seen, acknowledges_seen));
  endtask

  // RUN 12: SHORT REGISTER-PORT RESET AFTER AN ACKNOWLEDGE
  // A rst_reg_n pulse shorter than a clk_reg period falls between the edge that raises reg_ack and the next
  // one, and the next request is raised as it ends, so reg_req is high at every clk_reg edge. reg_rst_n
  // releases two edges after the pulse, and the bridge's synchronized clear lands one edge later. A pulse
  // that starts late enough leaves the bridge at that edge with the answered request and its view of the
  // core side's acknowledge still high.
  localparam real PULSE_WIDTHS [5]    = '{0.5, 2.0, 6.0, 10.0, 20.0};
  localparam real PULSE_END_LEADS [4] = '{0.5, 3.0, 8.0, 15.0};   // ns from the end of the pulse to the next clk_reg edge
  localparam int  PULSE_RELEASE_BOUND = 4;    // clk_reg cycles from reg_req falling to reg_ack falling
  localparam int  PULSE_SETTLE        = 16;   // clk_reg cycles reg_ack must then stay low

  logic [11:0] pulse_targets [2] = '{A_SCRATCH, ch_addr(0, O_STEP)};
  logic [31:0] pulse_shadow [2];
  bit          pulse_armed = 0;
  bit          pulse_counting = 0;
  int          pulse_acknowledges = 0;
  bit          pulse_window;
  int          pulse_trials = 0, pulse_clears = 0, pulse_windows = 0;

  always @(posedge reg_ack) if (pulse_counting) pulse_acknowledges++;

  // WINDOW GUARD
  // acknowledge_level itself has fallen by then, because the core side of the bridge follows rst_reg_n
  // within three clk_core edges. The bridge's synchronized copy of it still shows the acknowledge. The
  // bridge's clear is modelled here as reg_rst_n through two clk_reg flops, so that the testbench also
  // builds against RTL whose bridge has no such clear.
  logic [1:0] pulse_clear_copy = 2'b11;

  always @(posedge clk_reg) begin
    if (pulse_armed && pulse_clear_copy[1] === 1'b0) begin
      pulse_armed = 0;
      pulse_clears++;
      pulse_window = dut.u_reg_bridge.reg_rst_n === 1'b1 && dut.u_reg_bridge.request_level === 1'b1
                     && dut.u_reg_bridge.request_in === 1'b1 && dut.u_reg_bridge.acknowledge_synced === 1'b1;
      pulse_windows += int'(pulse_window);
    end
    pulse_clear_copy <= {pulse_clear_copy[0], dut.u_reg_bridge.reg_rst_n};
  end

  task automatic pulse_recover();
    reg_req = 0;
    rst_reg_n = 0;
    #(REG_PERIOD * RACE_HOLD_CYCLES);
    rst_reg_n = 1;
    repeat (3) @(posedge clk_reg);
  endtask

  task automatic short_pulse_trial(bit cut_write, int cut_target, bit new_write, int new_target, real width, real end_lead);
    logic [31:0] cut_value = rand32(), new_value = rand32(), data;
    string       what = $sformatf("%s %h cut by a %0.1f ns rst_reg_n ending %0.1f ns before a clk_reg edge, then %s %h",
                                  cut_write ? "write to" : "read of", pulse_targets[cut_target], width, end_lead,
                                  new_write ? "write to" : "read of", pulse_targets[new_target]);
    int          waited = 0;
    bit          released = 0;

    // the cut request
    @(negedge clk_reg);
    while (reg_ack !== 1'b0) @(negedge clk_reg);
    raise_request(cut_write, pulse_targets[cut_target], cut_value);
    trial_note = what;
    forever begin
      @(posedge clk_reg);
      #0.1;
      if (reg_ack === 1'b1) break;
      if (++waited > ACK_TIMEOUT) begin
        fail($sformatf("reg_ack stayed low for %0d clk_reg cycles (%s)", ACK_TIMEOUT, what));
        finish_run();
      end
    end
    if (cut_write) pulse_shadow[cut_target] = cut_value;

    // pulse and next request
    #(REG_PERIOD - 0.1 - end_lead - width);
    pulse_armed = 1;
    rst_reg_n = 0;
    reg_req = 0;
    #(width);
    rst_reg_n = 1;
    pulse_acknowledges = 0;
    pulse_counting = 1;
    raise_request(new_write, pulse_targets[new_target], new_value);
    wait_ack(1'b1, "acknowledge");
    data = reg_rdata;
    // release and settle
    @(negedge clk_reg);
    reg_req = 0;
    for (int cycle = 0; cycle < PULSE_RELEASE_BOUND + PULSE_SETTLE; cycle++) begin
      @(posedge clk_reg);
      if (reg_ack === 1'b0) released = 1;
      else if (released || cycle >= PULSE_RELEASE_BOUND) break;
    end
    pulse_counting = 0;
    trial_note = "";
    pulse_trials++;

    if (reg_ack !== 1'b0) begin
      fail($sformatf("%s: reg_ack high with reg_req low", what));
      pulse_recover();
    end
    if (pulse_acknowledges != 1) fail($sformatf("%s: %0d acknowledges", what, pulse_acknowledges));
    if (!new_write && data !== pulse_shadow[new_target])
      fail($sformatf("%s: read %h, expected %h", what, data, pulse_shadow[new_target]));
    if (new_write) pulse_shadow[new_target] = new_value;

    // read back
    foreach (pulse_targets[t]) begin
      read_reg(pulse_targets[t], data);
      if (data !== pulse_shadow[t]) begin
        fail($sformatf("%s: register %h holds %h, expected %h", what, pulse_targets[t], data, pulse_shadow[t]));
        pulse_shadow[t] = data;
      end
    end
  endtask

  task automatic run_reg_reset_short_pulse();
    foreach (pulse_targets[t]) begin
      pulse_shadow[t] = rand32();
      write_reg(pulse_targets[t], pulse_shadow[t]);
    end
    foreach (PULSE_WIDTHS[w])
      foreach (PULSE_END_LEADS[e])
        for (int kind = 0; kind < 4; kind++)
          short_pulse_trial(kind[1], rand_range(0, 1), kind[0], rand_range(0, 1), PULSE_WIDTHS[w], PULSE_END_LEADS[e]);

    figure("trials", pulse_trials);
    figure("clears_after_a_pulse", pulse_clears);
    figure("clears_that_met_the_answered_request", pulse_windows);
    figure("requests", requests_seen);
    figure("acknowledges", acknowledges_seen);
    if (pulse_windows == 0) fail("no bridge clear after a pulse met the answered request with the acknowledge high");
    if (pulse_clears != pulse_trials) fail($sformatf("%0d trials, %0d bridge clears seen", pulse_trials, pulse_clears));
    if (requests_seen != acknowledges_seen)
      fail($sformatf("%0d requests raised, %0d acknowledged", requests_seen, acknowledges_seen));
  endtask

  // RUN 13: SHORT REGISTER-PORT RESET WHILE THE ANSWER RETURNS
  // A request to SCRATCH or SLICE_THR is cut by a rst_reg_n pulse shorter than a clk_reg period, placed
  // 0 to 60 core cycles after it, and the host raises a write of SCRATCH before the next clk_reg edge. An
  // answer that reaches the port as its reset releases must not leave reg_ack high after the new write.
  localparam int  HANG_TRIALS    = 400;
  localparam int  HANG_DELAY_MAX = 60;     // core cycles from the cut request to the pulse
  localparam real HANG_MARGIN    = 0.25;   // ns kept between the pulse and either clk_reg edge
  localparam int  HANG_ACK_WAIT  = 100;    // clk_reg cycles for the new write's acknowledge
  localparam int  HANG_WAIT      = 400;    // clk_reg cycles after reg_req falls that count as a hang

  logic [11:0] hang_targets [2] = '{A_SCRATCH, ch_addr(0, O_SLICE_THR)};
  logic [31:0] slice_shadow;
  real         reg_rise_time = 0.0;
  bit          hang_counting = 0;
  bit          hang_armed = 0;
  bit          cut_answered = 0;
  logic        synced_before = 1'b0;
  int          hang_acknowledges = 0;
  int          hang_trials = 0, hangs = 0, answers_in_flight = 0, rising_windows = 0;

  always @(posedge clk_reg) reg_rise_time = $realtime;

  always @(posedge reg_ack) begin
    if (hang_counting) hang_acknowledges++;
    if (hang_counting && rst_reg_n === 1'b0) fail("reg_ack rose during rst_reg_n");
  end

  always @(posedge clk_core) if (dut.u_reg_bridge.acc_done === 1'b1) cut_answered = 1;

  // WINDOW GUARD
  // Counts releases of the bridge's reg_rst_n at which its view of the core side's acknowledge has just
  // risen for the cut request. These are the releases at which a pending answer can set reg_ack.
  always @(posedge clk_reg) begin
    if (hang_armed && dut.u_reg_bridge.reg_rst_n === 1'b1) begin
      hang_armed = 0;
      rising_windows += int'(dut.u_reg_bridge.request_level === 1'b1 && dut.u_reg_bridge.acknowledge_synced === 1'b1
                             && synced_before === 1'b0);
    end
    synced_before = dut.u_reg_bridge.acknowledge_synced;
  end

  function automatic real fraction();
    return real'(rand_range(0, 1000)) / 1000.0;
  endfunction

  task automatic hang_trial();
    bit          cut_write = rand_range(0, 1);
    int          cut_target = rand_range(0, 1);
    int          delay = rand_range(0, HANG_DELAY_MAX);
    real         width = 1.0 + real'(rand_range(0, 3800)) / 100.0;
    logic [31:0] cut_value = rand32(), new_value = rand32(), data;
    logic [31:0] old_value = slice_shadow;
    real         next_rise, room;
    int          waited = 0;
    bit          released = 0, acknowledged = 0, in_flight;
    string       what = $sformatf("%s %h cut %0d core cycles later by a %0.2f ns rst_reg_n, then write to %h",
                                  cut_write ? "write to" : "read of", hang_targets[cut_target], delay, width, A_SCRATCH);

    // the cut request
    @(negedge clk_reg);
    while (reg_ack !== 1'b0) @(negedge clk_reg);
    cut_answered = 0;
    raise_request(cut_write, hang_targets[cut_target], cut_value);
    trial_note = what;
    repeat (delay) @(posedge clk_core);
    #0.01;

    // pulse placement
    // The pulse must lie between two clk_reg edges, so one that does not fit before the next edge moves
    // past it.
    next_rise = reg_rise_time + REG_PERIOD;
    room = next_rise - $realtime - 2.0 * HANG_MARGIN;
    if (width <= room) begin
      #(HANG_MARGIN + fraction() * (room - width));
    end else begin
      @(posedge clk_reg);
      #(HANG_MARGIN + fraction() * (REG_PERIOD - 2.0 * HANG_MARGIN - width));
    end
    in_flight = cut_answered && reg_ack === 1'b0;
    answers_in_flight += int'(in_flight);

    // pulse
    hang_armed = 1;
    hang_acknowledges = 0;
    hang_counting = 1;
    rst_reg_n = 0;
    reg_req = 0;
    #0.05;
    if (reg_ack !== 1'b0) fail($sformatf("%s: reg_ack %b during rst_reg_n", what, reg_ack));
    #(width - 0.1);
    if (reg_ack !== 1'b0) fail($sformatf("%s: reg_ack %b at the end of rst_reg_n", what, reg_ack));
    #0.05;
    rst_reg_n = 1;

    // The acknowledge monitor samples only clk_reg edges and cannot see a pulse between two of them, so
    // the cut request is ended for it here.
    request_level_seen = 0;
    request_acknowledged = 0;

    // the new write
    #(fraction() * (reg_rise_time + REG_PERIOD - $realtime - HANG_MARGIN));
    raise_request(1, A_SCRATCH, new_value);
    forever begin
      @(posedge clk_reg);
      if (reg_ack === 1'b1) begin
        acknowledged = 1;
        break;
      end
      if (++waited > HANG_ACK_WAIT) break;
    end
    if (!acknowledged) fail($sformatf("%s: reg_ack stayed low for %0d clk_reg cycles", what, HANG_ACK_WAIT));

    // release and settle
    @(negedge clk_reg);
    reg_req = 0;
    for (int cycle = 0; cycle < PULSE_RELEASE_BOUND + PULSE_SETTLE; cycle++) begin
      @(posedge clk_reg);
      if (reg_ack === 1'b0) released = 1;
      else if (released || cycle >= PULSE_RELEASE_BOUND) break;
    end
    hang_counting = 0;
    trial_note = "";
    hang_trials++;

    if (acknowledged && reg_ack !== 1'b0) begin
      waited = PULSE_RELEASE_BOUND;
      while (reg_ack === 1'b1 && waited < HANG_WAIT) begin
        @(posedge clk_reg);
        waited++;
      end
      if (reg_ack === 1'b1) begin
        hangs++;
        fail($sformatf("%s: reg_ack still high %0d clk_reg cycles after reg_req fell, so the port takes no request (%s)",
                       what, HANG_WAIT, in_flight ? "answer in flight at the pulse" : "no answer in flight"));
      end else if (released) begin
        fail($sformatf("%s: reg_ack rose again with reg_req low", what));
      end else begin
        fail($sformatf("%s: reg_ack fell %0d clk_reg cycles after reg_req, %0d allowed", what, waited, PULSE_RELEASE_BOUND));
      end
    end
    if (acknowledged && hang_acknowledges != 1) fail($sformatf("%s: %0d acknowledges", what, hang_acknowledges));
    if (!acknowledged || reg_ack !== 1'b0) pulse_recover();

    // read back
    read_reg(A_SCRATCH, data);
    if (acknowledged && data !== new_value)
      fail($sformatf("%s: SCRATCH holds %h, the acknowledged write gave %h", what, data, new_value));
    read_reg(hang_targets[1], data);
    if (data !== old_value && !(cut_write && cut_target == 1 && data === (cut_value & 32'h7FF)))
      fail($sformatf("%s: SLICE_THR holds %h, expected %h%s", what, data, old_value,
                     cut_write && cut_target == 1 ? $sformatf(" or %h", cut_value & 32'h7FF) : ""));
    slice_shadow = data;
  endtask

  task automatic run_reg_reset_ack_hang();
    write_reg(A_CONFIG, 32'h0);
    slice_shadow = rand32() & 32'h7FF;
    write_reg(hang_targets[1], slice_shadow);
    for (int trial = 0; trial < HANG_TRIALS; trial++) hang_trial();

    figure("trials", hang_trials);
    figure("pulses_with_the_answer_in_flight", answers_in_flight);
    figure("releases_as_the_acknowledge_rose", rising_windows);
    figure("hangs", hangs);
    if (answers_in_flight == 0) fail("no pulse fell after the core answered and before reg_ack rose");
  endtask

  // RUN 14: SHORT REGISTER-PORT RESET AND THE ACCESS IT CUTS
  // A read or write of SCRATCH or SLICE_THR is cut by a rst_reg_n pulse of 1 to 39 ns, placed 0 to 60 core
  // cycles after the request, and the host raises a write of SCRATCH in the first clk_reg cycle after the
  // pulse. One trial in four places a pulse of up to 10 ns within 20 ns of the request, before the bridge
  // has taken it, so that the new write can meet the register side between its two copies of the reset.
  // register_file must take the cut access once or not at all, and the new write exactly once. A
  // repeated access writes the same value again and leaves these registers as they were, so the accesses are
  // counted at the register file's request input.
  localparam int REISSUE_TRIALS    = 600;
  localparam int REISSUE_DELAY_MAX = 60;     // core cycles from the cut request to the pulse
  localparam int REISSUE_ACK_WAIT  = 100;    // clk_reg cycles for the new write's acknowledge

  logic [11:0] reissue_targets [2] = '{A_SCRATCH, ch_addr(0, O_SLICE_THR)};
  logic [31:0] reissue_slice;
  bit          reissue_counting = 0;
  bit          reissue_new_raised = 0;
  bit          reissue_cut_write;
  logic [11:0] reissue_cut_addr;
  logic [31:0] reissue_cut_value, reissue_new_value;
  real         reissue_cut_times [$], reissue_new_times [$];
  int          reissue_cuts_after_new, reissue_other_accesses, reissue_acknowledges;
  string       reissue_other_text;
  int          reissue_trials = 0, cuts_before_pulse = 0, cuts_not_issued = 0, repeats = 0, repeated_writes = 0;

  // ACCESS COUNT
  // Every clk_core edge at which acc_req is high is one access taken by register_file, sorted by what it
  // carries. The cut and new accesses always differ in write, address or data.
  always @(posedge clk_core) begin
    if (reissue_counting && dut.acc_req === 1'b1) begin
      if (reissue_new_raised && dut.acc_write === 1'b1 && dut.acc_addr === A_SCRATCH
          && dut.acc_wdata === reissue_new_value) begin
        reissue_new_times.push_back($realtime);
      end else if (dut.acc_write === reissue_cut_write && dut.acc_addr === reissue_cut_addr
                   && (!reissue_cut_write || dut.acc_wdata === reissue_cut_value)) begin
        reissue_cut_times.push_back($realtime);
        reissue_cuts_after_new += int'(reissue_new_times.size() > 0);
      end else begin
        reissue_other_accesses++;
        reissue_other_text = $sformatf("%s %h data %h at %t", dut.acc_write === 1'b1 ? "write to" : "read of",
                                       dut.acc_addr, dut.acc_wdata, $realtime);
      end
    end
  end

  always @(posedge reg_ack) if (reissue_counting && reissue_new_raised) reissue_acknowledges++;

  function automatic string offsets(real times [$], real origin);
    string text = "";
    foreach (times[i]) text = {text, i == 0 ? "" : ", ", $sformatf("%+0.2f", times[i] - origin)};
    return text;
  endfunction

  task automatic reissue_trial();
    bit          cut_write = rand_range(0, 1);
    int          cut_target = rand_range(0, 1);
    bit          early_pulse = rand_range(0, 3) == 0;
    int          delay = early_pulse ? 0 : rand_range(0, REISSUE_DELAY_MAX);
    real         lead = 0.1 + 0.25 * real'(rand_range(0, early_pulse ? 79 : 49));
    real         width = 1.0 + 0.25 * real'(rand_range(0, early_pulse ? 36 : 152));
    logic [31:0] cut_value = rand32(), new_value = rand32(), data, expected;
    logic [31:0] old_slice = reissue_slice;
    real         pulse_time;
    int          steps, waited = 0, issues, early;
    bit          released = 0, acknowledged = 0;
    string       what;

    // The new write is told from a cut write of SCRATCH by its data.
    while (new_value == cut_value) new_value = rand32();

    // the cut request
    @(negedge clk_reg);
    while (reg_ack !== 1'b0) @(negedge clk_reg);
    reissue_cut_write = cut_write;
    reissue_cut_addr = reissue_targets[cut_target];
    reissue_cut_value = cut_value;
    reissue_new_value = new_value;
    reissue_cut_times.delete();
    reissue_cuts_after_new = 0;
    reissue_new_times.delete();
    reissue_other_accesses = 0;
    reissue_acknowledges = 0;
    reissue_new_raised = 0;
    reissue_counting = 1;
    raise_request(cut_write, reissue_cut_addr, cut_value);
    repeat (delay) @(posedge clk_core);

    // pulse
    // Clock edges lie on a 0.25 ns grid, and the pulse and the new request are kept 0.1 ns off it, so no
    // edge meets a change of rst_reg_n or reg_req.
    #(lead);
    pulse_time = $realtime;
    what = $sformatf("%s %h cut by a %0.2f ns rst_reg_n at %t, %0d core cycles and %0.2f ns after the request",
                     cut_write ? "write to" : "read of", reissue_cut_addr, width, pulse_time, delay, lead);
    trial_note = what;
    rst_reg_n = 0;
    reg_req = 0;
    #(width);
    rst_reg_n = 1;

    // The acknowledge monitor samples only clk_reg edges and cannot see a pulse between two of them, so
    // the cut request is ended for it here.
    request_level_seen = 0;
    request_acknowledged = 0;

    // the new write, before the next clk_reg edge
    steps = int'($floor((reg_rise_time + REG_PERIOD - $realtime - 0.15) / 0.25));
    #(0.25 * real'(rand_range(0, steps)));
    reissue_new_raised = 1;
    raise_request(1, A_SCRATCH, new_value);
    forever begin
      @(posedge clk_reg);
      if (reg_ack === 1'b1) begin
        acknowledged = 1;
        break;
      end
      if (++waited > REISSUE_ACK_WAIT) break;
    end

    // release and settle
    @(negedge clk_reg);
    reg_req = 0;
    for (int cycle = 0; cycle < PULSE_RELEASE_BOUND + PULSE_SETTLE; cycle++) begin
      @(posedge clk_reg);
      if (reg_ack === 1'b0) released = 1;
      else if (released || cycle >= PULSE_RELEASE_BOUND) break;
    end
    reissue_counting = 0;
    reissue_trials++;

    // accesses taken
    issues = reissue_cut_times.size();
    early = 0;
    foreach (reissue_cut_times[i]) early += int'(reissue_cut_times[i] < pulse_time);
    cuts_before_pulse += int'(early > 0);
    cuts_not_issued += int'(issues == 0);
    if (issues > 1) begin
      repeats++;
      repeated_writes += int'(cut_write);
      fail($sformatf("%s: register_file took the cut access %0d times, at %s ns from the start of the pulse, %s", what,
                     issues, offsets(reissue_cut_times, pulse_time),
                     reissue_cuts_after_new > 0 ? "the last after the new write" : "before the new write"));
    end else if (reissue_cuts_after_new > 0) begin
      fail($sformatf("%s: register_file took the cut access after the new write, at %s ns from the start of the pulse",
                     what, offsets(reissue_cut_times, pulse_time)));
    end
    if (reissue_other_accesses > 0)
      fail($sformatf("%s: %0d accesses that the host did not request, the last a %s", what, reissue_other_accesses,
                     reissue_other_text));
    if (!acknowledged) fail($sformatf("%s: reg_ack stayed low for %0d clk_reg cycles after the new write", what,
                                      REISSUE_ACK_WAIT));
    else if (reissue_new_times.size() != 1)
      fail($sformatf("%s: register_file took the new write %0d times, at %s ns from the pulse, the cut access %0d times",
                     what, reissue_new_times.size(), offsets(reissue_new_times, pulse_time), issues));
    if (acknowledged && reissue_acknowledges != 1)
      fail($sformatf("%s: %0d acknowledges for the new write", what, reissue_acknowledges));
    if (reg_ack !== 1'b0) begin
      fail($sformatf("%s: reg_ack high with reg_req low", what));
      pulse_recover();
    end else if (!acknowledged) begin
      pulse_recover();
    end

    // read back
    // A cut write of SLICE_THR must have changed the register exactly when register_file took it.
    read_reg(A_SCRATCH, data);
    if (acknowledged && data !== new_value)
      fail($sformatf("%s: SCRATCH holds %h, the acknowledged write gave %h", what, data, new_value));
    read_reg(reissue_targets[1], data);
    expected = cut_write && cut_target == 1 && issues > 0 ? cut_value & 32'h7FF : old_slice;
    if (data !== expected)
      fail($sformatf("%s: SLICE_THR holds %h, expected %h with the cut access taken %0d times", what, data, expected,
                     issues));
    reissue_slice = data;
    trial_note = "";
  endtask

  task automatic run_reg_reset_reissue();
    int trials = REISSUE_TRIALS;
    if ($value$plusargs("reissue_trials=%d", trials)) ;
    write_reg(A_CONFIG, 32'h0);
    reissue_slice = rand32() & 32'h7FF;
    write_reg(reissue_targets[1], reissue_slice);
    for (int trial = 0; trial < trials; trial++) reissue_trial();

    figure("trials", reissue_trials);
    figure("cut_accesses_taken_before_the_pulse", cuts_before_pulse);
    figure("cut_accesses_not_taken", cuts_not_issued);
    figure("repeats", repeats);
    figure("repeated_writes", repeated_writes);
    if (cuts_before_pulse == 0) fail("no cut access was taken by register_file before its pulse");
  endtask

  // RUN 15: SHORT CORE RESET AS THE BRIDGE ISSUES
  // Both readers stream while a write or a read of SCRATCH meets a rst_core_n pulse shorter than a clk_core
  // period. The pulse is stepped in 0.5 ns across the edges around the one at which the bridge is due to
  // issue the access, the third rising clk_core edge after the clk_reg edge that takes the request, and the
  // bridge's acc_req shows where it did issue. A pulse wholly inside the clk_core period before the last one
  // ahead of the issue resets the register file as it samples acc_req, yet has left the bridge's view of the
  // reset before the issue ages out, so those pulses are counted apart.
  // A core reset clears SCRATCH to 0, so a write reads back as written or 0 and a read returns the old word
  // or 0. An access issued after the reset fell cannot have been carried out before it, so then only the
  // written value, or 0 for a read, is allowed.
  localparam real ISSUE_WIDTHS [6] = '{1.1, 2.3, 4.7, 6.8, 9.2, 12.1};   // ns of rst_core_n low
  localparam int  ISSUE_ACK_WAIT   = 400;    // clk_reg cycles for the acknowledge and for its release
  localparam int  ISSUE_IDLE       = 6;      // clk_reg cycles before the request, so the bridge is idle
  localparam real ISSUE_NEAR       = 3.0;    // ns between the pulse and the issue edge that count as near

  // Leads run from the end of the pulse to the expected issue edge. They sit 0.1 ns off the 0.25 ns clock
  // grid, and so do the widths added to them, so no edge meets a change of rst_core_n.
  localparam real ISSUE_LEAD_FIRST = -9.9;
  localparam real ISSUE_LEAD_STEP  = 0.5;
  localparam int  ISSUE_LEADS      = 85;     // up to 32.1 ns

  bit          issue_counting = 0;
  real         issue_times [$];
  int          issue_acknowledges = 0;
  int          issue_trials = 0, issue_hangs = 0, issues_again = 0, issues_as_expected = 0;
  int          pulses_across_issue = 0, pulses_near_issue = 0, pulses_in_period [2] = '{0, 0};
  int          cut_writes_done = 0, writes_cleared = 0, reads_old = 0, reads_cleared = 0;

  always @(posedge dut.u_reg_bridge.acc_req) if (issue_counting) issue_times.push_back($realtime);
  always @(posedge reg_ack) if (issue_counting) issue_acknowledges++;

  function automatic real next_core_rise(real after);
    longint base = picoseconds(core_origin + CORE_PERIOD / 2.0);
    longint period = picoseconds(CORE_PERIOD);
    return real'(base + ((picoseconds(after) - base) / period + 1) * period) / 1000.0;
  endfunction

  task automatic issue_trial(bit write, real width, real lead);
    logic [31:0] old_value, new_value, data;
    real         request_time, expected_issue, pulse_start, pulse_end, issue_time, to_issue;
    int          waited = 0;
    bit          acknowledged = 0, released = 0, after_reset;
    string       what;

    // re-enable and traffic before
    apply_config();
    old_value = rand32() | 32'h1;
    write_reg(A_SCRATCH, old_value);
    for (int ch = 0; ch < 2; ch++) begin
      read_reg(ch_addr(ch, O_SAMPLE_COUNT), data);
      if (data === 32'h0) fail($sformatf("reader %0d took no sample after its enable", ch));
    end
    do new_value = rand32(); while (new_value == old_value || new_value == 0);

    // request and pulse
    repeat (ISSUE_IDLE + rand_range(0, 4)) @(negedge clk_reg);
    request_time = $realtime;
    expected_issue = next_core_rise(request_time + 1.5 * REG_PERIOD) + 2.0 * CORE_PERIOD;
    pulse_end = expected_issue - lead;
    pulse_start = pulse_end - width;
    what = $sformatf("%s SCRATCH, %0.1f ns rst_core_n ending %0.1f ns before the expected issue edge at %t",
                     write ? "write to" : "read of", width, lead, expected_issue);
    trial_note = what;
    issue_times.delete();
    issue_acknowledges = 0;
    issue_counting = 1;
    raise_request(write, A_SCRATCH, new_value);
    #(pulse_start - $realtime);
    rst_core_n = 0;
    #(width);
    rst_core_n = 1;

    // acknowledge
    forever begin
      @(posedge clk_reg);
      if (reg_ack === 1'b1) begin
        acknowledged = 1;
        break;
      end
      if (++waited >= ISSUE_ACK_WAIT) break;
    end
    data = reg_rdata;

    // release and settle
    @(negedge clk_reg);
    reg_req = 0;
    if (acknowledged) begin
      for (int cycle = 0; cycle < ISSUE_ACK_WAIT && !released; cycle++) begin
        @(posedge clk_reg);
        released = reg_ack === 1'b0;
      end
      repeat (PULSE_SETTLE) @(posedge clk_reg);
    end
    issue_counting = 0;
    issue_trials++;

    // where the pulse fell
    issue_time = issue_times.size() > 0 ? issue_times[0] : $realtime;
    to_issue = issue_time - pulse_end;
    issues_as_expected += int'(issue_times.size() > 0 && picoseconds(issue_time) == picoseconds(expected_issue));
    issues_again += int'(issue_times.size() > 1);
    pulses_across_issue += int'(pulse_start < issue_time && pulse_end > issue_time);
    pulses_near_issue += int'(pulse_start <= issue_time + ISSUE_NEAR && pulse_end >= issue_time - ISSUE_NEAR);
    for (int k = 0; k < 2; k++)
      pulses_in_period[k] += int'(pulse_start > issue_time - real'(k + 1) * CORE_PERIOD &&
                                  pulse_end < issue_time - real'(k) * CORE_PERIOD);
    after_reset = pulse_start < issue_time;
    what = $sformatf("%s, pulse end %0.1f ns before the %s issue edge", what, to_issue,
                     issue_times.size() > 0 ? "first" : "missing");

    if (!acknowledged) begin
      issue_hangs++;
      fail($sformatf("%s: reg_ack stayed low for %0d clk_reg cycles, acc_req rose %0d times", what, ISSUE_ACK_WAIT,
                     issue_times.size()));
    end else if (issue_acknowledges != 1) begin
      fail($sformatf("%s: %0d acknowledges", what, issue_acknowledges));
    end
    if (acknowledged && reg_ack !== 1'b0) fail($sformatf("%s: reg_ack high with reg_req low", what));

    // A port left waiting takes no request until rst_reg_n, so the run clears it with one and goes on.
    if (!acknowledged || reg_ack !== 1'b0) pulse_recover();
    trial_note = "";

    // read data and read back
    if (!write && acknowledged) begin
      if (data === 32'h0) reads_cleared++;
      else if (data === old_value && !after_reset) reads_old++;
      else fail($sformatf("%s: read %h, expected 0%s", what, data, after_reset ? "" : $sformatf(" or %h", old_value)));
    end
    read_reg(A_SCRATCH, data);
    if (write) begin
      if (data === new_value) cut_writes_done++;
      else if (data === 32'h0 && !after_reset) writes_cleared++;
      else fail($sformatf("%s: SCRATCH holds %h, expected %h%s", what, data, new_value, after_reset ? "" : " or 0"));
    end else if (data !== 32'h0) begin
      fail($sformatf("%s: SCRATCH holds %h after the core reset, expected 0", what, data));
    end
    expect_reg(A_ID, ID_VALUE, {"ID after ", what});
  endtask

  task automatic run_core_reset_short_pulse_issue();
    foreach (ISSUE_WIDTHS[w])
      for (int step = 0; step < ISSUE_LEADS; step++)
        for (int kind = 0; kind < 2; kind++)
          issue_trial(kind == 0, ISSUE_WIDTHS[w], ISSUE_LEAD_FIRST + ISSUE_LEAD_STEP * real'(step));

    figure("trials", issue_trials);
    figure("issued_at_the_expected_edge", issues_as_expected);
    figure("pulses_across_the_issue_edge", pulses_across_issue);
    figure($sformatf("pulses_within_%0d_ns_of_the_issue_edge", int'(ISSUE_NEAR)), pulses_near_issue);
    figure("pulses_inside_the_clk_core_period_before_the_issue", pulses_in_period[0]);
    figure("pulses_inside_the_clk_core_period_before_that", pulses_in_period[1]);
    figure("accesses_issued_again", issues_again);
    figure("writes_done", cut_writes_done);
    figure("writes_cleared_by_the_reset", writes_cleared);
    figure("reads_old", reads_old);
    figure("reads_cleared", reads_cleared);
    figure("hangs", issue_hangs);
    figure("requests", requests_seen);
    figure("acknowledges", acknowledges_seen);
    if (requests_seen != acknowledges_seen)
      fail($sformatf("%0d requests raised, %0d acknowledged", requests_seen, acknowledges_seen));
    if (pulses_near_issue == 0) fail("no pulse fell near the edge at which the bridge issued");
    if (pulses_in_period[1] == 0) fail("no pulse fell inside the second clk_core period before the issue");
  endtask

  // MAIN
  initial begin
    string text;
    $timeformat(-9, 2, " ns", 0);
    if ($value$plusargs("test=%s", text)) test_name = text;
    if ($value$plusargs("seed=%d", seed)) ;
    rng_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (rng_state == 0) rng_state = 1;

    case (test_name)
      "disable_inflight":      watchdog_ns = 6.0e7;
      "core_reset_frame_read": watchdog_ns = 1.0e8;
      "reg_reset_write":       watchdog_ns = 6.0e7;
      "link_drop_count":       watchdog_ns = 4.0e7;
      "adc_valid_pause": begin
        watchdog_ns = 3.0e6;
        case_dir = "tests/cases/valid_pause";
      end
      "lock_clear_disable": begin
        watchdog_ns = 3.0e6;
        case_dir = "tests/cases/lock_clear";
      end
      "disable_strobe": begin
        watchdog_ns = 4.0e6;
        case_dir = "tests/cases/adc_boundary";
      end
      "reg_reset_race":        watchdog_ns = 2.0e6;
      "core_reset_race":       watchdog_ns = 2.0e6;
      "core_reset_torn_read":  watchdog_ns = 2.0e6;
      "history_read_collision": watchdog_ns = 1.0e7;
      "reg_reset_short_pulse": watchdog_ns = 4.0e6;
      "reg_reset_ack_hang":    watchdog_ns = 1.0e7;
      "reg_reset_reissue":     watchdog_ns = 1.0e7;
      "core_reset_short_pulse_issue": watchdog_ns = 2.0e7;
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        finish_run();
      end
    endcase
    if ($value$plusargs("watchdog_ns=%f", watchdog_ns)) ;

    // an engineering change's copy of the sources keeps its own cases
    if ($value$plusargs("cases=%s", text)) case_dir = {text, case_dir.substr(11, case_dir.len() - 1)};
    load_case();

    core_start = 0.5 * real'(rand_range(1, 24));
    adc_start  = 0.25 * real'(rand_range(1, 90));
    reg_start  = 0.25 + 0.5 * real'(rand_range(0, 70));
    $display("NOTE test %s, case %s, seed %0d, %0d ADC cycles a pass", test_name, case_dir, seed, adc_cycles);

    // The resets fall after time 0, so that flops behind a closed clock gate see the edge.
    #1;
    rst_core_n = 0;
    rst_adc_n = 0;
    rst_reg_n = 0;
    clocks_on = 1;
    #200;
    rst_reg_n = 1;
    #(37.0 + real'(rand_range(0, 100)) / 10.0);
    rst_adc_n = 1;
    #(21.0 + real'(rand_range(0, 100)) / 10.0);
    rst_core_n = 1;
    repeat (8) @(posedge clk_reg);

    if (test_name inside {"disable_inflight", "core_reset_frame_read", "disable_strobe",
                          "core_reset_short_pulse_issue"}) fork play_stimulus(); join_none
    case (test_name)
      "disable_inflight":      run_disable_inflight();
      "core_reset_frame_read": run_core_reset_frame_read();
      "link_drop_count":       run_link_drop_count();
      "adc_valid_pause":       run_adc_valid_pause();
      "lock_clear_disable":    run_lock_clear_disable();
      "disable_strobe":        run_disable_strobe();
      "reg_reset_race":        run_reg_reset_race();
      "core_reset_race":       run_core_reset_race();
      "core_reset_torn_read":  run_core_reset_torn_read();
      "history_read_collision": run_history_read_collision();
      "reg_reset_short_pulse": run_reg_reset_short_pulse();
      "reg_reset_ack_hang":    run_reg_reset_ack_hang();
      "reg_reset_reissue":     run_reg_reset_reissue();
      "core_reset_short_pulse_issue": run_core_reset_short_pulse_issue();
      default:                 run_reg_reset_write();
    endcase
    figure("handoff_violations", handoff_violations);
    finish_run();
  end

endmodule

// Checks of one channel's strobes that cross between its gated datapath and the ungated units.
module channel_disable_monitor #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        checking,
  input  logic        datapath_clk,

  // SAMPLES AND FRAME STARTS
  input  logic        eq_valid,
  input  logic [15:0] eq_index,
  input  logic        sample_take,
  input  logic        boundary,
  input  logic [11:0] next_seq,
  input  logic        fs_valid,
  input  logic [11:0] fs_seq,
  input  logic        start_take,

  // RECORDS
  input  logic        record_load,
  input  logic        rec_valid,
  input  logic [63:0] rec_data,
  input  logic        record_take,
  input  logic        out_valid,
  input  logic [63:0] out_data,

  // CLOSE REPORTS, REUSE AND REREAD
  input  logic        fc_valid,
  input  logic [11:0] fc_seq,
  input  logic        buffer_reused,
  input  logic        buffer_reused_id,
  input  logic        rv_req,
  input  logic        rv_grant,
  input  logic        rv_rdata_valid,
  input  logic [2:0]  engine_state,

  output logic [8:0]  events
);

  localparam int UNGATED_WAIT = 16;   // core cycles an ungated unit may take to accept a strobe
  localparam int GATED_WAIT = 4;      // datapath clock edges a gated unit may take
  localparam int READ_WAIT = 2;       // engine state that waits for reread data
  localparam int READ_WAIT_LIMIT = 8; // datapath clock edges

  typedef struct {
    logic [63:0] value;
    int          stamp;
  } entry_t;

  assign events = {rv_rdata_valid, rv_grant, rv_req, buffer_reused, fc_valid, rec_valid, record_load, fs_valid, eq_valid};

  bit verbose = $test$plusargs("verbose");
  int errors = 0;
  int cycles = 0;
  int ticks = 0;
  int records_made = 0;
  int samples_taken = 0, starts_made = 0, reports_made = 0, reports_taken = 0, reuses_made = 0, reuses_seen = 0;
  int frame_records = 0, lpos_records = 0, refined_records = 0;
  int read_wait_run = 0, read_wait_longest = 0;

  entry_t starts [$];
  entry_t records [$];
  entry_t reports [$];
  entry_t reuses [$];
  entry_t entry;

  function automatic void fail(string message);
    errors++;
    if (errors <= 200) $display("MISMATCH at %t, reader %0d: %s", $realtime, CHANNEL, message);
  endfunction

  // PRE-EDGE VIEW
  logic        view_sample_take, view_boundary, view_start_take, view_record_load, view_record_take;
  logic        view_out_valid, view_fc_valid, view_reused, view_reused_id;
  logic [2:0]  view_state;
  logic [15:0] view_eq_index;
  logic [11:0] view_next_seq, view_fs_seq, view_fc_seq;
  logic [63:0] view_rec_data, view_out_data;
  logic        ticked;

  // history of the views
  bit          sample_seen = 0, frame_seen = 0, last_was_frame = 0;
  logic [15:0] last_index;
  logic [11:0] last_frame_seq;
  logic        last_fc_valid = 0, last_reused = 0;
  logic [11:0] last_fc_seq;

  always @(posedge clk) begin
    view_sample_take = sample_take;
    view_eq_index    = eq_index;
    view_boundary    = boundary;
    view_next_seq    = next_seq;
    view_start_take  = start_take;
    view_fs_seq      = fs_seq;
    view_record_load = record_load;
    view_record_take = record_take;
    view_rec_data    = rec_data;
    view_out_valid   = out_valid;
    view_out_data    = out_data;
    view_fc_valid    = fc_valid;
    view_fc_seq      = fc_seq;
    view_reused      = buffer_reused;
    view_reused_id   = buffer_reused_id;
    view_state       = engine_state;

    // the datapath clock is high through this phase if the gate let the edge pass
    #1;
    ticked = datapath_clk;
    cycles++;
    ticks += int'(ticked);
    if (checking) check_edge();
    last_fc_valid = view_fc_valid;
    last_fc_seq = view_fc_seq;
    last_reused = view_reused;
  end

  function automatic void check_edge();
    logic [11:0] number;

    // EQUALIZED SAMPLES
    if (view_sample_take) begin
      if (sample_seen && view_eq_index == last_index)
        fail($sformatf("equalizer sample %0d taken twice by frame_buffer", view_eq_index));
      else if (sample_seen && view_eq_index != last_index + 16'd1)
        fail($sformatf("equalizer samples %0d to %0d never taken by frame_buffer", last_index + 16'd1, view_eq_index - 16'd1));
      last_index = view_eq_index;
      sample_seen = 1;
      samples_taken++;
    end

    // FRAME STARTS
    if (view_start_take) begin
      if (starts.size() == 0) begin
        fail($sformatf("frame start %0d taken by frame_buffer with none outstanding", view_fs_seq));
      end else begin
        entry = starts.pop_front();
        if (entry.value[11:0] != view_fs_seq)
          fail($sformatf("frame start %0d taken by frame_buffer, %0d was made", view_fs_seq, entry.value[11:0]));
      end
    end
    if (ticked && view_boundary) begin
      starts.push_back('{64'(view_next_seq), cycles});
      starts_made++;
    end
    if (starts.size() > 0 && cycles - starts[0].stamp > UNGATED_WAIT) begin
      fail($sformatf("frame start %0d never taken by frame_buffer", starts[0].value[11:0]));
      void'(starts.pop_front());
    end

    // RECORDS
    if (view_record_take) begin
      if (records.size() == 0) begin
        fail($sformatf("record %h taken by record_history with none outstanding", view_rec_data));
      end else begin
        entry = records.pop_front();
        if (entry.value !== view_rec_data)
          fail($sformatf("record_history took %h, burst_timing made %h", view_rec_data, entry.value));
      end
    end
    if (ticked && view_record_load) begin
      records.push_back('{rec_data, cycles});
      records_made++;
    end
    if (records.size() > 0 && cycles - records[0].stamp > UNGATED_WAIT) begin
      fail($sformatf("record %h never taken by record_history", records[0].value));
      void'(records.pop_front());
    end

    // CLOSE REPORTS
    if (view_fc_valid && !(last_fc_valid && view_fc_seq == last_fc_seq)) begin
      reports.push_back('{64'(view_fc_seq), ticks});
      reports_made++;
    end
    if (view_fc_valid && ticked) begin
      if (reports.size() > 0 && reports[0].value[11:0] == view_fc_seq) begin
        void'(reports.pop_front());
        reports_taken++;
      end else begin
        fail($sformatf("close report %0d taken a second time by burst_timing", view_fc_seq));
      end
    end
    if (reports.size() > 0 && ticks - reports[0].stamp > GATED_WAIT) begin
      fail($sformatf("close report %0d from frame_buffer never taken by burst_timing", reports[0].value[11:0]));
      void'(reports.pop_front());
    end

    // BUFFER REUSE
    if (view_reused && !last_reused) begin
      reuses.push_back('{64'(view_reused_id), ticks});
      reuses_made++;
    end
    if (view_reused && ticked && reuses.size() > 0) begin
      void'(reuses.pop_front());
      reuses_seen++;
    end
    if (reuses.size() > 0 && ticks - reuses[0].stamp > GATED_WAIT) begin
      fail($sformatf("buffer_reused of buffer %0d never seen by burst_timing", reuses[0].value[0]));
      void'(reuses.pop_front());
    end

    // REREAD WAIT
    // The engine asks for a word again three cycles after a grant whose data has not come.
    if (ticked) begin
      read_wait_run = view_state == 3'(READ_WAIT) ? read_wait_run + 1 : 0;
      if (read_wait_run > read_wait_longest) read_wait_longest = read_wait_run;
      if (read_wait_run == READ_WAIT_LIMIT + 1)
        fail($sformatf("burst_timing waits for reread data for more than %0d datapath cycles", READ_WAIT_LIMIT));
    end

    // RECORD ORDER AT THE HISTORY OUTPUT
    if (view_out_valid) begin
      number = view_out_data[55:44];
      if (verbose) $display("RECORD at %t reader %0d: %h", $realtime, CHANNEL, view_out_data);
      if (view_out_data[63:62] == 2'b01) begin
        if (frame_seen && number != last_frame_seq + 12'd1)
          fail($sformatf("frame record %0d follows frame record %0d", number, last_frame_seq));
        frame_seen = 1;
        last_frame_seq = number;
        last_was_frame = 1;
        frame_records++;
        refined_records += int'(!view_out_data[59]);
      end else if (view_out_data[63:62] == 2'b10) begin
        if (!last_was_frame || number != last_frame_seq)
          fail($sformatf("LPOS record %0d does not follow its frame record (last frame record %0d)", number, last_frame_seq));
        last_was_frame = 0;
        lpos_records++;
      end else begin
        fail($sformatf("record %h is neither a frame nor an LPOS record", view_out_data));
      end
    end
  endfunction

  function automatic void final_check();
    foreach (starts[i]) fail($sformatf("frame start %0d still outstanding at the end", starts[i].value[11:0]));
    foreach (records[i]) fail($sformatf("record %h still outstanding at the end", records[i].value));
    foreach (reports[i]) fail($sformatf("close report %0d still outstanding at the end", reports[i].value[11:0]));
    foreach (reuses[i]) fail($sformatf("buffer_reused %0d still outstanding at the end", reuses[i].value[0]));
  endfunction

  function automatic void report();
    string prefix = $sformatf("reader%0d_", CHANNEL);
    $display("FIGURE %ssamples_taken %0d", prefix, samples_taken);
    $display("FIGURE %sframe_starts %0d", prefix, starts_made);
    $display("FIGURE %srecords_made %0d", prefix, records_made);
    $display("FIGURE %sclose_reports %0d", prefix, reports_made);
    $display("FIGURE %sclose_reports_taken %0d", prefix, reports_taken);
    $display("FIGURE %sbuffer_reuses %0d", prefix, reuses_made);
    $display("FIGURE %sbuffer_reuses_seen %0d", prefix, reuses_seen);
    $display("FIGURE %sframe_records %0d", prefix, frame_records);
    $display("FIGURE %srefined_frame_records %0d", prefix, refined_records);
    $display("FIGURE %slpos_records %0d", prefix, lpos_records);
    $display("FIGURE %sread_wait_longest %0d", prefix, read_wait_longest);
  endfunction

endmodule

// Account of the samples that cross between one channel's gated and ungated units, and of the detector's
// decisions against the trellis of the equalized samples that the equalizer put out.
module strobe_account_monitor #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        checking,
  input  logic        conditioner_clk,
  input  logic        loop_clk,
  input  logic        detector_clk,
  input  logic        smp_valid,
  input  logic [9:0]  smp_data,
  input  logic        cond_valid,
  input  logic [11:0] cond_data,
  input  logic [21:0] dc_estimate,
  input  logic        dc_mode,
  input  logic [11:0] offset,
  input  logic [7:0]  gain,
  input  logic [3:0]  dc_shift,
  input  logic        eq_valid,
  input  logic [15:0] eq_index,
  input  logic [15:0] eq_sample,
  input  logic        det_bit,
  input  logic [15:0] det_index,
  input  logic [14:0] eq_level
);

  localparam int DRAIN_EDGES = 6;          // gated edges without a new sample before a unit counts as drained
  localparam int DECISION_LAG = 15;        // eq_index - det_index of a drained detector
  localparam int STATES = 4;
  localparam logic [19:0] METRIC_MAX = '1;

  int errors = 0;
  int cycles = 0;
  int level_loads = 0, loop_takes = 0, samples_delivered = 0, samples_dropped = 0;
  int conditioner_idle = 0, detector_idle = 0;
  int conditioner_checks = 0, detector_checks = 0, decisions_checked = 0, decisions_unknown = 0;
  int level_load_cycle = -1, equalizer_load_cycle = -1;
  logic [15:0] detector_lag = 16'(DECISION_LAG);
  logic [15:0] decided;

  function automatic void fail(string message);
    errors++;
    if (errors <= 200) $display("MISMATCH at %t, reader %0d: %s", $realtime, CHANNEL, message);
  endfunction

  // SHADOW TRELLIS
  logic [19:0] metric [STATES];
  logic [15:0] survivor [STATES];
  bit          decision_known [65536];
  bit          decision_bit [65536];
  bit          trellis_started = 0;
  logic [15:0] last_eq_index = 16'hFFFF;
  logic [15:0] last_det_index = 16'hFFF0;

  initial
    for (int state = 0; state < STATES; state++) begin
      metric[state] = '0;
      survivor[state] = '0;
    end

  function automatic logic [19:0] saturated(longint value);
    return value > longint'(METRIC_MAX) ? METRIC_MAX : 20'(value);
  endfunction

  function automatic void trellis_step(logic [15:0] index, logic signed [15:0] z, int level);
    logic [19:0] next_metric [STATES];
    logic [15:0] next_survivor [STATES];
    logic [19:0] candidate [2];
    logic [19:0] lowest;
    int          b, p, chosen, best;
    for (int state = 0; state < STATES; state++) begin
      b = state / 2;
      p = state % 2;
      for (int q = 0; q < 2; q++) begin
        longint branch = longint'(z) - longint'(level) * longint'(b - q);
        if (branch < 0) branch = -branch;
        candidate[q] = saturated(longint'(metric[2 * p + q]) + branch);
        if (b == 1 && (p == 1 || q == 1)) candidate[q] = METRIC_MAX;
      end
      chosen = candidate[0] <= candidate[1] ? 0 : 1;
      next_metric[state] = candidate[chosen];
      next_survivor[state] = {survivor[2 * p + chosen][14:0], 1'(b)};
    end
    lowest = next_metric[0];
    for (int state = 1; state < STATES; state++) if (next_metric[state] < lowest) lowest = next_metric[state];
    best = -1;
    for (int state = 0; state < STATES; state++) begin
      metric[state] = next_metric[state] - lowest;
      survivor[state] = next_survivor[state];
      if (best < 0 && metric[state] == 0) best = state;
    end
    decision_known[16'(index - 16'(DECISION_LAG))] = 1;
    decision_bit[16'(index - 16'(DECISION_LAG))] = survivor[best][15];
  endfunction

  // SHADOW CONDITIONER
  // The FIFO's samples queue up until the timing loop takes one. A queued sample that the loop's value does
  // not match was dropped whole, and only the samples that the loop took move the shadow DC estimate.
  logic signed [21:0] shadow_estimate = '0;
  logic signed [9:0]  delivered [$];

  function automatic logic signed [11:0] conditioned(logic signed [9:0] x, logic signed [21:0] estimate);
    logic signed [12:0] difference;
    logic signed [9:0]  level;
    logic signed [19:0] scaled;
    logic signed [11:0] removed = dc_mode ? offset : estimate[21:10];
    difference = 13'(x) - 13'(removed);
    level = difference > 13'sd511 ? 10'sd511 : difference < -13'sd512 ? -10'sd512 : difference[9:0];
    scaled = (20'(level) * 20'(signed'({1'b0, gain}))) >>> 5;
    return scaled > 20'sd2047 ? 12'sd2047 : scaled < -20'sd2048 ? -12'sd2048 : scaled[11:0];
  endfunction

  // After a sample that matches nothing the shadow waits for the next drained check to take the design's
  // estimate again, so that one fault gives one line.
  bit conditioner_lost = 0;

  function automatic void conditioner_take(logic signed [11:0] value);
    logic signed [9:0] x;
    if (conditioner_lost) return;
    forever begin
      if (delivered.size() == 0) begin
        if (checking)
          fail($sformatf("the timing loop took %0d, which no queued FIFO sample gives with the DC estimate %0d", value,
                         shadow_estimate));
        conditioner_lost = 1;
        return;
      end
      x = delivered.pop_front();
      if (conditioned(x, shadow_estimate) == value) break;
      samples_dropped++;
    end
    if (dc_shift != 4'd0) shadow_estimate = shadow_estimate + ((22'(x) <<< 10) - shadow_estimate >>> dc_shift);
  endfunction

  // EDGE VIEW
  logic       view_smp_valid, view_cond_valid, view_eq_valid;
  logic [9:0] view_smp_data;
  logic [11:0] view_cond_data;

  always @(posedge clk) begin
    view_smp_valid = smp_valid;
    view_smp_data = smp_data;
    view_cond_valid = cond_valid;
    view_cond_data = cond_data;
    view_eq_valid = eq_valid;

    // a gated clock is high through this phase if its gate let the edge pass
    #1;
    cycles++;

    // CONDITIONER TO TIMING LOOP
    if (view_smp_valid) begin
      delivered.push_back(view_smp_data);
      samples_delivered++;
    end
    if (conditioner_clk && view_smp_valid) begin
      level_loads++;
      level_load_cycle = cycles;
    end
    if (loop_clk && view_cond_valid) begin
      loop_takes++;
      conditioner_take(view_cond_data);
    end
    if (conditioner_clk) begin
      conditioner_idle = view_smp_valid || view_cond_valid ? 0 : conditioner_idle + 1;
      if (conditioner_idle == DRAIN_EDGES) begin
        conditioner_checks += int'(checking);
        if (dc_estimate !== shadow_estimate && !conditioner_lost && checking)
          fail($sformatf("DC estimate %0d with the conditioner drained, the samples that reached the timing loop give %0d",
                         $signed(dc_estimate), shadow_estimate));
        shadow_estimate = dc_estimate;
        conditioner_lost = 0;
        delivered.delete();
      end
    end

    // EQUALIZER TO DETECTOR
    if (eq_index !== last_eq_index) begin
      if (checking && !trellis_started && eq_index !== 16'h0000)
        fail($sformatf("first equalized sample has index %0d", eq_index));
      trellis_started = 1;
      trellis_step(eq_index, eq_sample, int'(eq_level));
      last_eq_index = eq_index;
      equalizer_load_cycle = cycles;
    end
    if (detector_clk) begin
      detector_idle = view_eq_valid ? 0 : detector_idle + 1;
      if (detector_idle == DRAIN_EDGES && checking && trellis_started) begin
        detector_checks++;
        if (16'(eq_index - det_index) != detector_lag) begin
          fail($sformatf("eq_index %0d and det_index %0d differ by %0d with the detector drained, %0d expected", eq_index,
                         det_index, 16'(eq_index - det_index), detector_lag));
          detector_lag = 16'(eq_index - det_index);
        end
      end
    end
    // After a lost or repeated sample the decisions are judged at the lag last seen, so that each trial
    // shows its own fault rather than the first one's.
    if (det_index !== last_det_index) begin
      last_det_index = det_index;
      decided = 16'(det_index + detector_lag - 16'(DECISION_LAG));
      if (!decision_known[decided]) begin
        decisions_unknown++;
      end else begin
        decisions_checked++;
        if (det_bit !== decision_bit[decided] && checking)
          fail($sformatf("decision for grid sample %0d is %b, the trellis of the equalized samples gives %b", det_index,
                         det_bit, decision_bit[decided]));
      end
    end
  end

  function automatic void report();
    string prefix = $sformatf("reader%0d_", CHANNEL);
    $display("FIGURE %ssamples_delivered %0d", prefix, samples_delivered);
    $display("FIGURE %ssamples_dropped_whole %0d", prefix, samples_dropped);
    $display("FIGURE %slevel_loads %0d", prefix, level_loads);
    $display("FIGURE %sloop_takes %0d", prefix, loop_takes);
    $display("FIGURE %sconditioner_drained_checks %0d", prefix, conditioner_checks);
    $display("FIGURE %sdetector_drained_checks %0d", prefix, detector_checks);
    $display("FIGURE %sdecisions_checked %0d", prefix, decisions_checked);
    $display("FIGURE %sdecisions_before_the_trellis %0d", prefix, decisions_unknown);
  endfunction

endmodule
