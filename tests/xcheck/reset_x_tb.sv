// Four-state check that no control output, strobe between channel units or register is unknown once a
// reset has acted.
`timescale 1ns/1ps
module reset_x_tb;

  localparam real CORE_PERIOD = 12.5;
  localparam real ADC_PERIOD  = 25.0;
  localparam real REG_PERIOD  = 40.0;
  localparam real HOLD        = 600.0;   // ns each reset is held
  localparam real ACT         = 200.0;   // ns from assertion until the outputs are checked
  localparam real SETTLE      = 2000.0;  // ns run after each release, register traffic aside
  localparam int  ACK_WAIT    = 200;     // clk_reg cycles

  localparam logic [11:0] ADDRESS_ID      = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG  = 12'h001;
  localparam logic [11:0] ADDRESS_STATUS  = 12'h002;
  localparam logic [11:0] ADDRESS_SCRATCH = 12'h003;
  localparam logic [11:0] ADDRESS_HISTORY = 12'hC00;
  localparam logic [31:0] ID_VALUE        = 32'h0D55_C001;

  logic        clk_core = 1'b0;
  logic        clk_adc = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_adc_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic [9:0]  adc0_data = '0;
  logic [9:0]  adc1_data = '0;
  logic        adc0_valid = 1'b0;
  logic        adc1_valid = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire  [31:0] reg_rdata;
  wire         reg_ack;
  wire         pos_valid;
  wire  [63:0] pos_data;
  wire  [9:0]  scan_out;

  // DUT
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
    .pos_ready  (1'b1),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (10'd0),
    .scan_out   (scan_out)
  );

  // CLOCKS
  // The three clocks start at unrelated offsets.
  initial forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  initial begin
    #3.1;
    forever #(ADC_PERIOD / 2.0) clk_adc = ~clk_adc;
  end
  initial begin
    #7.3;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  // ADC SAMPLES
  always @(negedge clk_adc) begin
    adc0_data <= 10'($urandom);
    adc1_data <= 10'($urandom);
    adc0_valid <= 1'b1;
    adc1_valid <= 1'b1;
  end

  // OUTPUT CHECK
  // From ACT after the first assertion to the end, every falling core and register clock edge
  // samples the control outputs.
  localparam int PHASES = 4;
  string phase_name [PHASES] = '{"all resets", "rst_core_n", "rst_adc_n", "rst_reg_n"};
  int    phase = 0;
  bit    checking = 1'b0;
  int    samples [PHASES];
  int    unknown [PHASES];

  // The valid strobes between the units of each channel count as control outputs too. A strobe that a
  // reset leaves unknown can stay hidden behind a known partner in the next unit, on the gated clock that
  // stops with the channel.
  localparam int STROBES = 9;
  string strobe_name [STROBES] = '{"grid_valid", "eq_valid", "det_valid", "fs_valid", "fc_valid", "rv_req",
                                   "rv_rdata_valid", "rec_valid", "frame_rd_req"};

  function automatic logic [STROBES-1:0] channel_strobes(int channel);
    if (channel == 0) begin
      return {dut.u_channel0.grid_valid, dut.u_channel0.eq_valid, dut.u_channel0.det_valid, dut.u_channel0.fs_valid,
              dut.u_channel0.fc_valid, dut.u_channel0.rv_req, dut.u_channel0.rv_rdata_valid, dut.u_channel0.rec_valid,
              dut.u_channel0.frame_rd_req};
    end
    return {dut.u_channel1.grid_valid, dut.u_channel1.eq_valid, dut.u_channel1.det_valid, dut.u_channel1.fs_valid,
            dut.u_channel1.fc_valid, dut.u_channel1.rv_req, dut.u_channel1.rv_rdata_valid, dut.u_channel1.rec_valid,
            dut.u_channel1.frame_rd_req};
  endfunction

  task automatic sample_outputs();
    logic [STROBES-1:0] strobes [2];
    if (!checking) begin
      return;
    end
    samples[phase]++;
    strobes[0] = channel_strobes(0);
    strobes[1] = channel_strobes(1);
    if ($isunknown({reg_ack, pos_valid, scan_out, strobes[0], strobes[1]})) begin
      unknown[phase]++;
      if (unknown[phase] <= 3) begin
        $display("%t  %s: reg_ack %b  pos_valid %b  scan_out %b", $realtime, phase_name[phase],
                 reg_ack, pos_valid, scan_out);
        for (int channel = 0; channel < 2; channel++) begin
          for (int index = 0; index < STROBES; index++) begin
            if ($isunknown(strobes[channel][STROBES - 1 - index])) begin
              $display("%t  %s: channel %0d %s unknown", $realtime, phase_name[phase], channel, strobe_name[index]);
            end
          end
        end
      end
    end
  endtask

  always @(negedge clk_core) sample_outputs();
  always @(negedge clk_reg) sample_outputs();

  // REGISTER PORT
  int access_failures = 0;

  task automatic access(bit write, logic [11:0] address, logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_WAIT) begin
      @(negedge clk_reg);
      waited++;
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < 2 * ACK_WAIT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (waited >= ACK_WAIT) begin
      access_failures++;
      $display("%t  %s: access to %h not completed", $realtime, phase_name[phase], address);
    end
  endtask

  // REGISTER VALUES
  // After the readers have run, every shared and channel register reads known, so that a flop that a reset
  // leaves unknown and that feeds the channel state is seen even where no control output shows it.
  localparam int REGISTER_SPAN = 'h16;

  int unknown_reads [PHASES];

  task automatic read_known(logic [11:0] address);
    logic [31:0] read_data;
    access(1'b0, address, '0, read_data);
    if ($isunknown(read_data)) begin
      unknown_reads[phase]++;
      if (unknown_reads[phase] <= 3) begin
        $display("%t  %s: register %h reads %h", $realtime, phase_name[phase], address, read_data);
      end
    end
  endtask

  task automatic register_sweep();
    for (int offset = 0; offset < 6; offset++) read_known(12'(offset));
    for (int channel = 0; channel < 2; channel++) begin
      for (int offset = 0; offset < REGISTER_SPAN; offset++) read_known(12'('h40 * (channel + 1) + offset));
    end
  endtask

  // Enables both readers, reads the identifier and touches a register and a history word.
  task automatic traffic();
    logic [31:0] read_data;
    access(1'b1, ADDRESS_CONFIG, 32'd3, read_data);
    access(1'b1, ADDRESS_SCRATCH, $urandom, read_data);
    access(1'b0, ADDRESS_ID, '0, read_data);
    if (read_data !== ID_VALUE) begin
      access_failures++;
      $display("%t  %s: ID reads %h", $realtime, phase_name[phase], read_data);
    end
    access(1'b0, ADDRESS_SCRATCH, '0, read_data);
    access(1'b0, ADDRESS_STATUS, '0, read_data);
    access(1'b0, ADDRESS_HISTORY, '0, read_data);
  endtask

  // RESETS
  // Each reset falls between clock edges, some time after time 0, so that every flop sees an
  // asserting edge.
  task automatic apply_reset(int index, bit core, bit adc, bit register_side);
    phase = index;
    #(17.9);
    if (core) rst_core_n = 1'b0;
    if (adc) rst_adc_n = 1'b0;
    if (register_side) rst_reg_n = 1'b0;
    #(ACT);
    checking = 1'b1;
    #(HOLD - ACT);
    rst_core_n = 1'b1;
    rst_adc_n = 1'b1;
    rst_reg_n = 1'b1;
    traffic();
    #(SETTLE);
    register_sweep();
  endtask

  // The outputs must be unknown before the first reset, or the run did not start from X.
  bit started_unknown;

  initial begin
    int failed_phases;

    $timeformat(-9, 1, " ns", 10);
    #10.0;
    started_unknown = $isunknown({reg_ack, pos_valid});
    apply_reset(0, 1'b1, 1'b1, 1'b1);
    apply_reset(1, 1'b1, 1'b0, 1'b0);
    apply_reset(2, 1'b0, 1'b1, 1'b0);
    apply_reset(3, 1'b0, 1'b0, 1'b1);

    failed_phases = 0;
    for (int index = 0; index < PHASES; index++) begin
      $display("%s  %5d samples  %5d unknown  %3d unknown register reads", phase_name[index], samples[index],
               unknown[index], unknown_reads[index]);
      if (unknown[index] != 0 || samples[index] == 0 || unknown_reads[index] != 0) begin
        failed_phases++;
      end
    end
    $display("reset x check: %0d passed, %0d failed", PHASES - failed_phases, failed_phases);
    if (failed_phases != 0) begin
      $error("control outputs or registers unknown after %0d of %0d resets", failed_phases, PHASES);
    end
    if (!started_unknown) begin
      $error("reg_ack and pos_valid were known before any reset");
    end
    if (access_failures != 0) begin
      $error("%0d register accesses not completed", access_failures);
    end
    $finish;
  end

endmodule
