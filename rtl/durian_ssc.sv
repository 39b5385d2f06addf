// Two-reader servo channel demodulator.
module durian_ssc (
  // CORE CLOCK AND RESET
  input  logic        clk_core,
  input  logic        rst_core_n,

  // ADC
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic [9:0]  adc0_data,
  input  logic        adc0_valid,
  input  logic [9:0]  adc1_data,
  input  logic        adc1_valid,

  // REGISTER PORT
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  // POSITION LINK
  output logic        pos_valid,
  output logic [63:0] pos_data,
  input  logic        pos_ready,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  localparam int EQ_TAPS = 6;

  // RESET SYNCHRONIZERS
  logic core_rst_n;
  logic adc_rst_n;
  logic reg_rst_n;
  logic bridge_core_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_adc_reset_sync (
    .clk       (clk_adc),
    .rst_in_n  (rst_adc_n),
    .test_mode (test_mode),
    .rst_out_n (adc_rst_n)
  );

  reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // The core side of the bridge follows the register-port reset, not the core reset.
  reset_sync u_bridge_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (bridge_core_rst_n)
  );

  // RESET LEVELS
  // Each level is a flop in the domain of its reset, high from the assertion until the first
  // edge after the release. Other domains see it only through their own synchronizers.
  logic core_reset_level;
  logic adc_reset_level;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset_level <= 1'b1;
    end else begin
      core_reset_level <= 1'b0;
    end
  end

  always_ff @(posedge clk_adc or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      adc_reset_level <= 1'b1;
    end else begin
      adc_reset_level <= 1'b0;
    end
  end

  // REGISTER PORT
  logic        acc_req;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_busy;
  logic        acc_done;
  logic [31:0] acc_rdata;

  reg_bridge u_reg_bridge (
    .clk_reg          (clk_reg),
    .reg_rst_n        (reg_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_ack          (reg_ack),
    .clk_core         (clk_core),
    .core_side_rst_n  (bridge_core_rst_n),
    .core_reset_level (core_reset_level),
    .acc_req          (acc_req),
    .acc_write        (acc_write),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_busy         (acc_busy),
    .acc_done         (acc_done),
    .acc_rdata        (acc_rdata)
  );

  // REGISTER FILE
  logic [1:0]  channel_acc_req;
  logic        channel_acc_write;
  logic [11:0] channel_acc_addr;
  logic [31:0] channel_acc_wdata;
  logic [1:0]  channel_acc_done;
  logic [31:0] channel0_acc_rdata;
  logic [31:0] channel1_acc_rdata;
  logic [1:0]  channel_lock;
  logic [1:0]  channel_enable;
  logic [1:0]  record_drop;

  register_file u_register_file (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .acc_req            (acc_req),
    .acc_write          (acc_write),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_busy           (acc_busy),
    .acc_done           (acc_done),
    .acc_rdata          (acc_rdata),
    .channel_acc_req    (channel_acc_req),
    .channel_acc_write  (channel_acc_write),
    .channel_acc_addr   (channel_acc_addr),
    .channel_acc_wdata  (channel_acc_wdata),
    .channel_acc_done   (channel_acc_done),
    .channel0_acc_rdata (channel0_acc_rdata),
    .channel1_acc_rdata (channel1_acc_rdata),
    .channel_lock       (channel_lock),
    .link_drop          (record_drop),
    .channel_enable     (channel_enable)
  );

  // CHANNELS
  logic [1:0]  record_valid;
  logic [63:0] channel0_record;
  logic [63:0] channel1_record;

  ssc_channel #(
    .CHANNEL (0),
    .EQ_TAPS (EQ_TAPS)
  ) u_channel0 (
    .clk_core         (clk_core),
    .rst_core_n       (core_rst_n),
    .clk_adc          (clk_adc),
    .rst_adc_n        (adc_rst_n),
    .core_reset_level (core_reset_level),
    .adc_reset_level  (adc_reset_level),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .adc_data         (adc0_data),
    .adc_valid        (adc0_valid),
    .channel_enable   (channel_enable[0]),
    .lock             (channel_lock[0]),
    .acc_req          (channel_acc_req[0]),
    .acc_write        (channel_acc_write),
    .acc_addr         (channel_acc_addr),
    .acc_wdata        (channel_acc_wdata),
    .acc_done         (channel_acc_done[0]),
    .acc_rdata        (channel0_acc_rdata),
    .record_valid     (record_valid[0]),
    .record_data      (channel0_record)
  );

  ssc_channel #(
    .CHANNEL (1),
    .EQ_TAPS (EQ_TAPS)
  ) u_channel1 (
    .clk_core         (clk_core),
    .rst_core_n       (core_rst_n),
    .clk_adc          (clk_adc),
    .rst_adc_n        (adc_rst_n),
    .core_reset_level (core_reset_level),
    .adc_reset_level  (adc_reset_level),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .adc_data         (adc1_data),
    .adc_valid        (adc1_valid),
    .channel_enable   (channel_enable[1]),
    .lock             (channel_lock[1]),
    .acc_req          (channel_acc_req[1]),
    .acc_write        (channel_acc_write),
    .acc_addr         (channel_acc_addr),
    .acc_wdata        (channel_acc_wdata),
    .acc_done         (channel_acc_done[1]),
    .acc_rdata        (channel1_acc_rdata),
    .record_valid     (record_valid[1]),
    .record_data      (channel1_record)
  );

  // POSITION LINK
  position_link u_position_link (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .record_valid    (record_valid),
    .channel0_record (channel0_record),
    .channel1_record (channel1_record),
    .record_drop     (record_drop),
    .pos_ready       (pos_ready),
    .pos_valid       (pos_valid),
    .pos_data        (pos_data)
  );

  // SCAN
  // The chains are stitched after placement, which drives scan_out and reads scan_in.
  assign scan_out = '0;

endmodule
