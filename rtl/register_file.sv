// Shared registers and the address decode of the register port.
module register_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ACCESS FROM THE BRIDGE
  input  logic        acc_req,
  input  logic        acc_write,
  input  logic [11:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_busy,
  output logic        acc_done,
  output logic [31:0] acc_rdata,

  // ACCESS TO THE CHANNELS
  output logic [1:0]  channel_acc_req,
  output logic        channel_acc_write,
  output logic [11:0] channel_acc_addr,
  output logic [31:0] channel_acc_wdata,
  input  logic [1:0]  channel_acc_done,
  input  logic [31:0] channel0_acc_rdata,
  input  logic [31:0] channel1_acc_rdata,

  // STATUS AND CONTROL
  input  logic [1:0]  channel_lock,
  input  logic [1:0]  link_drop,
  output logic [1:0]  channel_enable
);

  localparam logic [31:0] ID_VALUE = 32'h0D55_C001;

  localparam logic [5:0] ID = 6'h00;
  localparam logic [5:0] CONFIG = 6'h01;
  localparam logic [5:0] STATUS = 6'h02;
  localparam logic [5:0] SCRATCH = 6'h03;
  localparam logic [5:0] LINK_DROP0 = 6'h04;
  localparam logic [5:0] LINK_DROP1 = 6'h05;

  // DECODE
  // Each channel owns its register block, its two frame-buffer windows and its history window.
  logic [1:0] channel_hit;
  logic       shared_hit;
  logic       local_access;
  logic       local_write;
  logic [5:0] offset;

  assign channel_hit[0] = (acc_addr[11:6] == 6'h01) | (acc_addr[11:10] == 2'h1) | (acc_addr[11:8] == 4'hC);
  assign channel_hit[1] = (acc_addr[11:6] == 6'h02) | (acc_addr[11:10] == 2'h2) | (acc_addr[11:8] == 4'hD);
  assign shared_hit = acc_addr[11:6] == 6'h00;
  assign offset = acc_addr[5:0];
  assign local_access = acc_req & ~channel_hit[0] & ~channel_hit[1];
  assign local_write = local_access & acc_write & shared_hit;

  // FORWARDING
  assign channel_acc_write = acc_write;
  assign channel_acc_addr = acc_addr;
  assign channel_acc_wdata = acc_wdata;

  // CONFIG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable <= '0;
    end else if (local_write && (offset == CONFIG)) begin
      channel_enable <= acc_wdata[1:0];
    end
  end

  // SCRATCH
  logic        scratch_write;
  logic        scratch_clk;
  logic [31:0] scratch;

  assign scratch_write = local_write & (offset == SCRATCH);

  clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (scratch_write),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= acc_wdata;
    end
  end

  // LINK DROP COUNTERS
  // A write clears the count. A drop in the same cycle is kept as the first count.
  logic [15:0] drop_count [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count[0] <= '0;
      drop_count[1] <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (local_write && (offset == LINK_DROP0 + 6'(i))) begin
          drop_count[i] <= {15'd0, link_drop[i]};
        end else if (link_drop[i] && (drop_count[i] != 16'hFFFF)) begin
          drop_count[i] <= drop_count[i] + 16'd1;
        end
      end
    end
  end

  // READ SELECT
  logic [31:0] local_data;

  always_comb begin
    local_data = '0;
    if (shared_hit) begin
      case (offset)
        ID: local_data = ID_VALUE;
        CONFIG: local_data = {30'd0, channel_enable};
        STATUS: local_data = {30'd0, channel_lock};
        SCRATCH: local_data = scratch;
        LINK_DROP0: local_data = {16'd0, drop_count[0]};
        LINK_DROP1: local_data = {16'd0, drop_count[1]};
        default: ;
      endcase
    end
  end

  // ACCESS SEQUENCE
  // A shared or unlisted address answers in the next cycle. A channel access is passed on
  // and answers in the cycle after the channel's own acknowledge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_acc_req <= '0;
      acc_busy <= 1'b0;
      acc_done <= 1'b0;
      acc_rdata <= '0;
    end else begin
      channel_acc_req <= {2{acc_req}} & channel_hit;
      acc_done <= local_access | (acc_busy & (channel_acc_done != 2'b00));
      if (acc_req && (channel_hit != 2'b00)) begin
        acc_busy <= 1'b1;
      end else if (channel_acc_done != 2'b00) begin
        acc_busy <= 1'b0;
      end
      if (local_access) begin
        acc_rdata <= local_data;
      end else if (channel_acc_done[0]) begin
        acc_rdata <= channel0_acc_rdata;
      end else if (channel_acc_done[1]) begin
        acc_rdata <= channel1_acc_rdata;
      end
    end
  end

endmodule
