// Configuration and status registers of one channel, with its memory window reads.
module channel_registers #(
  parameter int CHANNEL = 0,
  parameter int EQ_TAPS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // ACCESS FROM THE REGISTER FILE
  input  logic                   acc_req,
  input  logic                   acc_write,
  input  logic [11:0]            acc_addr,
  input  logic [31:0]            acc_wdata,
  output logic                   acc_done,
  output logic [31:0]            acc_rdata,

  // STATUS
  input  logic                   smp_valid,
  input  logic                   gap_event,
  input  logic                   lock,
  input  logic [11:0]            last_seq,
  input  logic [6:0]             history_ptr,
  input  logic [11:0]            tag0,
  input  logic                   tag0_valid,
  input  logic [11:0]            tag1,
  input  logic                   tag1_valid,
  input  logic [EQ_TAPS*16-1:0]  taps,

  // CONFIGURATION
  output logic                   cfg_dc_mode,
  output logic                   cfg_loop_enable,
  output logic                   cfg_adapt_enable,
  output logic                   cfg_freeze,
  output logic [11:0]            cfg_offset,
  output logic [7:0]             cfg_gain,
  output logic [3:0]             cfg_dc_shift,
  output logic [31:0]            cfg_step,
  output logic [4:0]             cfg_kp,
  output logic [4:0]             cfg_ki,
  output logic [10:0]            cfg_slice_thr,
  output logic [12:0]            cfg_lock_thr,
  output logic [14:0]            cfg_eq_level,
  output logic [4:0]             cfg_mu_shift,
  output logic                   tap_write,
  output logic [3:0]             tap_index,
  output logic [15:0]            tap_wdata,

  // MEMORY WINDOWS
  output logic                   frame_rd_req,
  output logic [9:0]             frame_rd_addr,
  input  logic                   frame_rd_done,
  input  logic [31:0]            frame_rd_data,
  output logic                   history_rd_req,
  output logic [7:0]             history_rd_addr,
  input  logic                   history_rd_done,
  input  logic [31:0]            history_rd_data
);

  // RESET VALUES
  localparam logic [3:0]  CONTROL_RESET = 4'h6;
  localparam logic [11:0] OFFSET_RESET = 12'd0;
  localparam logic [7:0]  GAIN_RESET = 8'd32;
  localparam logic [3:0]  DC_SHIFT_RESET = 4'd8;
  localparam logic [31:0] STEP_RESET = 32'h4000_0000;
  localparam logic [4:0]  KP_RESET = 5'd17;
  localparam logic [4:0]  KI_RESET = 5'd8;
  localparam logic [10:0] SLICE_THR_RESET = 11'd90;
  localparam logic [12:0] LOCK_THR_RESET = 13'd192;
  localparam logic [14:0] EQ_LEVEL_RESET = 15'd256;
  localparam logic [4:0]  MU_SHIFT_RESET = 5'd10;

  // ADDRESS MAP
  localparam logic [5:0] REGISTER_BLOCK = (CHANNEL == 0) ? 6'h01 : 6'h02;   // acc_addr[11:6]
  localparam logic [1:0] FRAME_WINDOW = (CHANNEL == 0) ? 2'h1 : 2'h2;       // acc_addr[11:10]
  localparam logic [3:0] HISTORY_WINDOW = (CHANNEL == 0) ? 4'hC : 4'hD;     // acc_addr[11:8]

  localparam logic [5:0] CH_CONTROL = 6'h00;
  localparam logic [5:0] OFFSET = 6'h01;
  localparam logic [5:0] GAIN = 6'h02;
  localparam logic [5:0] DC_SHIFT = 6'h03;
  localparam logic [5:0] STEP = 6'h04;
  localparam logic [5:0] LOOP_GAIN = 6'h05;
  localparam logic [5:0] SLICE_THR = 6'h06;
  localparam logic [5:0] LOCK_THR = 6'h07;
  localparam logic [5:0] EQ_LEVEL = 6'h08;
  localparam logic [5:0] EQ_MU_SHIFT = 6'h09;
  localparam logic [5:0] CH_STATUS = 6'h0A;
  localparam logic [5:0] FRAME_SEQ = 6'h0B;
  localparam logic [5:0] HISTORY_PTR = 6'h0C;
  localparam logic [5:0] SAMPLE_COUNT = 6'h0D;
  localparam logic [5:0] BUFFER_TAGS = 6'h0E;
  localparam logic [5:0] EQ_TAP = 6'h10;

  // DECODE
  logic       register_hit;
  logic       frame_hit;
  logic       history_hit;
  logic [5:0] register_offset;
  logic       register_write;
  logic       tap_hit;
  logic [3:0] tap_number;

  assign register_hit = acc_addr[11:6] == REGISTER_BLOCK;
  assign frame_hit = acc_addr[11:10] == FRAME_WINDOW;
  assign history_hit = acc_addr[11:8] == HISTORY_WINDOW;
  assign register_offset = acc_addr[5:0];
  assign register_write = acc_req & acc_write & register_hit;
  assign tap_hit = (register_offset[5:4] == EQ_TAP[5:4]) & ({2'b00, register_offset[3:0]} < 6'(EQ_TAPS));
  assign tap_number = register_offset[3:0];

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {cfg_freeze, cfg_adapt_enable, cfg_loop_enable, cfg_dc_mode} <= CONTROL_RESET;
      cfg_offset <= OFFSET_RESET;
      cfg_gain <= GAIN_RESET;
      cfg_dc_shift <= DC_SHIFT_RESET;
      cfg_step <= STEP_RESET;
      cfg_kp <= KP_RESET;
      cfg_ki <= KI_RESET;
      cfg_slice_thr <= SLICE_THR_RESET;
      cfg_lock_thr <= LOCK_THR_RESET;
      cfg_eq_level <= EQ_LEVEL_RESET;
      cfg_mu_shift <= MU_SHIFT_RESET;
    end else if (register_write) begin
      case (register_offset)
        CH_CONTROL: {cfg_freeze, cfg_adapt_enable, cfg_loop_enable, cfg_dc_mode} <= acc_wdata[3:0];
        OFFSET: cfg_offset <= acc_wdata[11:0];
        GAIN: cfg_gain <= acc_wdata[7:0];
        DC_SHIFT: cfg_dc_shift <= acc_wdata[3:0];
        STEP: cfg_step <= acc_wdata;
        LOOP_GAIN: begin
          cfg_kp <= acc_wdata[4:0];
          cfg_ki <= acc_wdata[12:8];
        end
        SLICE_THR: cfg_slice_thr <= acc_wdata[10:0];
        LOCK_THR: cfg_lock_thr <= acc_wdata[12:0];
        EQ_LEVEL: cfg_eq_level <= acc_wdata[14:0];
        EQ_MU_SHIFT: cfg_mu_shift <= acc_wdata[4:0];
        default: ;
      endcase
    end
  end

  // TAP WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_write <= 1'b0;
    end else begin
      tap_write <= register_write & tap_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (register_write && tap_hit) begin
      tap_index <= tap_number;
      tap_wdata <= acc_wdata[15:0];
    end
  end

  // STATUS COUNTERS
  // A gap event in the cycle of a clearing write keeps the bit set.
  logic        gap_seen;
  logic [31:0] sample_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_seen <= 1'b0;
    end else if (gap_event) begin
      gap_seen <= 1'b1;
    end else if (register_write && (register_offset == CH_STATUS) && acc_wdata[1]) begin
      gap_seen <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (smp_valid) begin
      sample_count <= sample_count + 32'd1;
    end
  end

  // READ SELECT
  logic [31:0] register_data;

  always_comb begin
    register_data = '0;
    case (register_offset)
      CH_CONTROL: register_data = {28'd0, cfg_freeze, cfg_adapt_enable, cfg_loop_enable, cfg_dc_mode};
      OFFSET: register_data = {{20{cfg_offset[11]}}, cfg_offset};
      GAIN: register_data = {24'd0, cfg_gain};
      DC_SHIFT: register_data = {28'd0, cfg_dc_shift};
      STEP: register_data = cfg_step;
      LOOP_GAIN: register_data = {19'd0, cfg_ki, 3'd0, cfg_kp};
      SLICE_THR: register_data = {21'd0, cfg_slice_thr};
      LOCK_THR: register_data = {19'd0, cfg_lock_thr};
      EQ_LEVEL: register_data = {17'd0, cfg_eq_level};
      EQ_MU_SHIFT: register_data = {27'd0, cfg_mu_shift};
      CH_STATUS: register_data = {30'd0, gap_seen, lock};
      FRAME_SEQ: register_data = {20'd0, last_seq};
      HISTORY_PTR: register_data = {25'd0, history_ptr};
      SAMPLE_COUNT: register_data = sample_count;
      BUFFER_TAGS: register_data = {3'd0, tag1_valid, tag1, 3'd0, tag0_valid, tag0};
      default: ;
    endcase

    for (int i = 0; i < EQ_TAPS; i++) begin
      if (register_offset == EQ_TAP + 6'(i)) begin
        register_data = {{16{taps[16 * i + 15]}}, taps[16 * i +: 16]};
      end
    end
  end

  // WINDOW ADDRESS
  always_ff @(posedge clk) begin
    if (acc_req) begin
      frame_rd_addr <= acc_addr[9:0];
      history_rd_addr <= acc_addr[7:0];
    end
  end

  // ACCESS SEQUENCE
  // A register access answers in the next cycle. A window read is passed on with its address held in
  // frame_rd_addr and history_rd_addr, and answers in the cycle after the unit returns the word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
      acc_rdata <= '0;
      frame_rd_req <= 1'b0;
      history_rd_req <= 1'b0;
    end else begin
      acc_done <= 1'b0;
      frame_rd_req <= 1'b0;
      history_rd_req <= 1'b0;

      if (acc_req) begin
        if (acc_write) begin
          acc_done <= 1'b1;
        end else if (register_hit) begin
          acc_done <= 1'b1;
          acc_rdata <= register_data;
        end else if (frame_hit) begin
          frame_rd_req <= 1'b1;
        end else if (history_hit) begin
          history_rd_req <= 1'b1;
        end else begin
          acc_done <= 1'b1;
          acc_rdata <= '0;
        end
      end

      if (frame_rd_done) begin
        acc_done <= 1'b1;
        acc_rdata <= frame_rd_data;
      end

      if (history_rd_done) begin
        acc_done <= 1'b1;
        acc_rdata <= history_rd_data;
      end
    end
  end

endmodule
