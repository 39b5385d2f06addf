// One reader channel from the ADC capture to the position records.
module ssc_channel #(
  parameter int CHANNEL = 0,
  parameter int EQ_TAPS = 8
) (
  // CLOCKS, RESETS AND TEST
  input  logic        clk_core,
  input  logic        rst_core_n,          // released in clk_core
  input  logic        clk_adc,
  input  logic        rst_adc_n,           // released in clk_adc
  input  logic        core_reset_level,    // clk_core flop, high during the core reset
  input  logic        adc_reset_level,     // clk_adc flop, high during the ADC reset
  input  logic        scan_en,
  input  logic        test_mode,

  // ADC
  input  logic [9:0]  adc_data,
  input  logic        adc_valid,

  // CONTROL AND STATUS
  input  logic        channel_enable,
  output logic        lock,

  // REGISTER ACCESS
  input  logic        acc_req,
  input  logic        acc_write,
  input  logic [11:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic [31:0] acc_rdata,

  // RECORDS
  output logic        record_valid,
  output logic [63:0] record_data
);

  // CONFIGURATION
  logic        cfg_dc_mode;
  logic        cfg_loop_enable;
  logic        cfg_adapt_enable;
  logic        cfg_freeze;
  logic [11:0] cfg_offset;
  logic [7:0]  cfg_gain;
  logic [3:0]  cfg_dc_shift;
  logic [31:0] cfg_step;
  logic [4:0]  cfg_kp;
  logic [4:0]  cfg_ki;
  logic [10:0] cfg_slice_thr;
  logic [12:0] cfg_lock_thr;
  logic [14:0] cfg_eq_level;
  logic [4:0]  cfg_mu_shift;
  logic        tap_write;
  logic [3:0]  tap_index;
  logic [15:0] tap_wdata;

  // CAPTURE AND FIFO
  logic [9:0] cap_data;
  logic       cap_valid;
  logic       smp_valid;
  logic [9:0] smp_data;
  logic       smp_gap;
  logic       gap_event;

  adc_capture u_adc_capture (
    .clk_adc   (clk_adc),
    .rst_n     (rst_adc_n),
    .adc_data  (adc_data),
    .adc_valid (adc_valid),
    .cap_data  (cap_data),
    .cap_valid (cap_valid)
  );

  sample_fifo u_sample_fifo (
    .wr_clk           (clk_adc),
    .wr_rst_n         (rst_adc_n),
    .wr_data          (cap_data),
    .wr_valid         (cap_valid),
    .core_reset_level (core_reset_level),
    .channel_enable   (channel_enable),
    .rd_clk           (clk_core),
    .rd_rst_n         (rst_core_n),
    .adc_reset_level  (adc_reset_level),
    .smp_valid        (smp_valid),
    .smp_data         (smp_data),
    .smp_gap          (smp_gap),
    .gap_event        (gap_event)
  );

  // INPUT CONDITIONING
  logic        cond_valid;
  logic [11:0] cond_data;
  logic        cond_gap;

  input_conditioner u_input_conditioner (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .channel_enable (channel_enable),
    .scan_en        (scan_en),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_gap        (smp_gap),
    .cfg_dc_mode    (cfg_dc_mode),
    .cfg_offset     (cfg_offset),
    .cfg_gain       (cfg_gain),
    .cfg_dc_shift   (cfg_dc_shift),
    .cond_valid     (cond_valid),
    .cond_data      (cond_data),
    .cond_gap       (cond_gap)
  );

  // TIMING LOOP
  logic        lock_clear;
  logic        relock_wait;
  logic        loop_lock;
  logic        grid_valid;
  logic [11:0] grid_sample;
  logic [25:0] grid_time;
  logic        grid_gap;
  logic        grid_lock;

  timing_loop u_timing_loop (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .channel_enable  (channel_enable),
    .scan_en         (scan_en),
    .cond_valid      (cond_valid),
    .cond_data       (cond_data),
    .cond_gap        (cond_gap),
    .cfg_step        (cfg_step),
    .cfg_loop_enable (cfg_loop_enable),
    .cfg_kp          (cfg_kp),
    .cfg_ki          (cfg_ki),
    .cfg_slice_thr   (cfg_slice_thr),
    .cfg_lock_thr    (cfg_lock_thr),
    .lock_clear      (lock_clear),
    .grid_valid      (grid_valid),
    .grid_sample     (grid_sample),
    .grid_time       (grid_time),
    .grid_gap        (grid_gap),
    .grid_lock       (grid_lock),
    .lock            (loop_lock)
  );

  assign lock = loop_lock & ~relock_wait;

  // EQUALIZER
  logic [EQ_TAPS*16-1:0] taps;
  logic                  eq_valid;
  logic [15:0]           eq_sample;
  logic [25:0]           eq_time;
  logic                  eq_gap;
  logic                  eq_lock;
  logic [15:0]           eq_index;

  lms_equalizer #(
    .EQ_TAPS (EQ_TAPS)
  ) u_lms_equalizer (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .channel_enable   (channel_enable),
    .scan_en          (scan_en),
    .grid_valid       (grid_valid),
    .grid_sample      (grid_sample),
    .grid_time        (grid_time),
    .grid_gap         (grid_gap),
    .grid_lock        (grid_lock),
    .cfg_adapt_enable (cfg_adapt_enable),
    .cfg_eq_level     (cfg_eq_level),
    .cfg_mu_shift     (cfg_mu_shift),
    .tap_write        (tap_write),
    .tap_index        (tap_index),
    .tap_wdata        (tap_wdata),
    .taps             (taps),
    .eq_valid         (eq_valid),
    .eq_sample        (eq_sample),
    .eq_time          (eq_time),
    .eq_gap           (eq_gap),
    .eq_lock          (eq_lock),
    .eq_index         (eq_index)
  );

  // DETECTOR
  logic        det_valid;
  logic        det_bit;
  logic [15:0] det_index;

  ml_detector u_ml_detector (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .channel_enable (channel_enable),
    .scan_en        (scan_en),
    .eq_valid       (eq_valid),
    .eq_sample      (eq_sample),
    .cfg_eq_level   (cfg_eq_level),
    .det_valid      (det_valid),
    .det_bit        (det_bit),
    .det_index      (det_index)
  );

  // BURST TIMING
  logic        fs_valid;
  logic [15:0] fs_index;
  logic [11:0] fs_seq;
  logic        fc_valid;
  logic [11:0] fc_seq;
  logic        fc_invalid;
  logic [25:0] fc_period;
  logic [10:0] fc_length;
  logic        fc_stored;
  logic        fc_buffer;
  logic        buffer_reused;
  logic        buffer_reused_id;
  logic        rv_req;
  logic        rv_buffer;
  logic [8:0]  rv_addr;
  logic        rv_grant;
  logic        rv_rdata_valid;
  logic [31:0] rv_rdata;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic [11:0] last_seq;

  burst_timing u_burst_timing (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .channel_enable   (channel_enable),
    .scan_en          (scan_en),
    .channel_id       (1'(CHANNEL)),
    .cfg_freeze       (cfg_freeze),
    .det_valid        (det_valid),
    .det_bit          (det_bit),
    .det_index        (det_index),
    .fc_valid         (fc_valid),
    .fc_seq           (fc_seq),
    .fc_invalid       (fc_invalid),
    .fc_period        (fc_period),
    .fc_length        (fc_length),
    .fc_stored        (fc_stored),
    .fc_buffer        (fc_buffer),
    .buffer_reused    (buffer_reused),
    .buffer_reused_id (buffer_reused_id),
    .rv_grant         (rv_grant),
    .rv_rdata_valid   (rv_rdata_valid),
    .rv_rdata         (rv_rdata),
    .fs_valid         (fs_valid),
    .fs_index         (fs_index),
    .fs_seq           (fs_seq),
    .rv_req           (rv_req),
    .rv_buffer        (rv_buffer),
    .rv_addr          (rv_addr),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data),
    .last_seq         (last_seq)
  );

  // FRAME BUFFER
  logic        frame_rd_req;
  logic [9:0]  frame_rd_addr;
  logic        frame_rd_done;
  logic [31:0] frame_rd_data;
  logic [11:0] tag0;
  logic        tag0_valid;
  logic [11:0] tag1;
  logic        tag1_valid;
  logic        ram0_cs;
  logic        ram0_we;
  logic [8:0]  ram0_addr;
  logic        ram1_cs;
  logic        ram1_we;
  logic [8:0]  ram1_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram0_rdata;
  logic [31:0] ram1_rdata;

  frame_buffer u_frame_buffer (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .channel_enable   (channel_enable),
    .cfg_freeze       (cfg_freeze),
    .eq_valid         (eq_valid),
    .eq_sample        (eq_sample),
    .eq_time          (eq_time),
    .eq_gap           (eq_gap),
    .eq_lock          (eq_lock),
    .eq_index         (eq_index),
    .fs_valid         (fs_valid),
    .fs_index         (fs_index),
    .fs_seq           (fs_seq),
    .fc_valid         (fc_valid),
    .fc_seq           (fc_seq),
    .fc_invalid       (fc_invalid),
    .fc_period        (fc_period),
    .fc_length        (fc_length),
    .fc_stored        (fc_stored),
    .fc_buffer        (fc_buffer),
    .buffer_reused    (buffer_reused),
    .buffer_reused_id (buffer_reused_id),
    .lock_clear       (lock_clear),
    .relock_wait      (relock_wait),
    .rv_req           (rv_req),
    .rv_buffer        (rv_buffer),
    .rv_addr          (rv_addr),
    .rv_grant         (rv_grant),
    .rv_rdata_valid   (rv_rdata_valid),
    .rv_rdata         (rv_rdata),
    .rd_req           (frame_rd_req),
    .rd_addr          (frame_rd_addr),
    .rd_done          (frame_rd_done),
    .rd_data          (frame_rd_data),
    .tag0             (tag0),
    .tag0_valid       (tag0_valid),
    .tag1             (tag1),
    .tag1_valid       (tag1_valid),
    .ram0_cs          (ram0_cs),
    .ram0_we          (ram0_we),
    .ram0_addr        (ram0_addr),
    .ram1_cs          (ram1_cs),
    .ram1_we          (ram1_we),
    .ram1_addr        (ram1_addr),
    .ram_wdata        (ram_wdata),
    .ram0_rdata       (ram0_rdata),
    .ram1_rdata       (ram1_rdata)
  );

  sram_512x32 u_frame_ram0 (
    .clk       (clk_core),
    .test_mode (test_mode),
    .cs        (ram0_cs),
    .we        (ram0_we),
    .addr      (ram0_addr),
    .wdata     (ram_wdata),
    .rdata     (ram0_rdata)
  );

  sram_512x32 u_frame_ram1 (
    .clk       (clk_core),
    .test_mode (test_mode),
    .cs        (ram1_cs),
    .we        (ram1_we),
    .addr      (ram1_addr),
    .wdata     (ram_wdata),
    .rdata     (ram1_rdata)
  );

  // RECORD HISTORY
  logic        history_rd_req;
  logic [7:0]  history_rd_addr;
  logic        history_rd_done;
  logic [31:0] history_rd_data;
  logic [6:0]  history_ptr;
  logic        history_cs;
  logic        history_we;
  logic [7:0]  history_addr;
  logic [31:0] history_wdata;
  logic [31:0] history_rdata;

  record_history u_record_history (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .out_valid   (record_valid),
    .out_data    (record_data),
    .history_ptr (history_ptr),
    .rd_req      (history_rd_req),
    .rd_addr     (history_rd_addr),
    .rd_done     (history_rd_done),
    .rd_data     (history_rd_data),
    .ram_cs      (history_cs),
    .ram_we      (history_we),
    .ram_addr    (history_addr),
    .ram_wdata   (history_wdata),
    .ram_rdata   (history_rdata)
  );

  sram_256x32 u_history_ram (
    .clk       (clk_core),
    .test_mode (test_mode),
    .cs        (history_cs),
    .we        (history_we),
    .addr      (history_addr),
    .wdata     (history_wdata),
    .rdata     (history_rdata)
  );

  // CHANNEL REGISTERS
  channel_registers #(
    .CHANNEL (CHANNEL),
    .EQ_TAPS (EQ_TAPS)
  ) u_channel_registers (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .acc_req          (acc_req),
    .acc_write        (acc_write),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_done         (acc_done),
    .acc_rdata        (acc_rdata),
    .smp_valid        (smp_valid),
    .gap_event        (gap_event),
    .lock             (lock),
    .last_seq         (last_seq),
    .history_ptr      (history_ptr),
    .tag0             (tag0),
    .tag0_valid       (tag0_valid),
    .tag1             (tag1),
    .tag1_valid       (tag1_valid),
    .taps             (taps),
    .cfg_dc_mode      (cfg_dc_mode),
    .cfg_loop_enable  (cfg_loop_enable),
    .cfg_adapt_enable (cfg_adapt_enable),
    .cfg_freeze       (cfg_freeze),
    .cfg_offset       (cfg_offset),
    .cfg_gain         (cfg_gain),
    .cfg_dc_shift     (cfg_dc_shift),
    .cfg_step         (cfg_step),
    .cfg_kp           (cfg_kp),
    .cfg_ki           (cfg_ki),
    .cfg_slice_thr    (cfg_slice_thr),
    .cfg_lock_thr     (cfg_lock_thr),
    .cfg_eq_level     (cfg_eq_level),
    .cfg_mu_shift     (cfg_mu_shift),
    .tap_write        (tap_write),
    .tap_index        (tap_index),
    .tap_wdata        (tap_wdata),
    .frame_rd_req     (frame_rd_req),
    .frame_rd_addr    (frame_rd_addr),
    .frame_rd_done    (frame_rd_done),
    .frame_rd_data    (frame_rd_data),
    .history_rd_req   (history_rd_req),
    .history_rd_addr  (history_rd_addr),
    .history_rd_done  (history_rd_done),
    .history_rd_data  (history_rd_data)
  );

endmodule
