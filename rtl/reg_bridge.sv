// Four-phase register-port handshake and its crossing into the core clock.
module reg_bridge (
  // REGISTER PORT SIDE
  input  logic        clk_reg,
  input  logic        reg_rst_n,           // rst_reg_n released in clk_reg
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  // CORE SIDE
  input  logic        clk_core,
  input  logic        core_side_rst_n,     // rst_reg_n released in clk_core
  input  logic        core_reset_level,    // high from the core reset to the first edge after it
  output logic        acc_req,
  output logic        acc_write,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_busy,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata
);

  // CROSSING SIGNALS
  logic        request_level;       // clk_reg to clk_core
  logic        hold_write;          // held while request_level is high
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        acknowledge_level;   // clk_core to clk_reg
  logic [31:0] read_data;           // held while acknowledge_level is high

  // REGISTER PORT SIDE
  // The acknowledge synchronizer resets high, so after rst_reg_n no request is taken before
  // the core side has been seen with its acknowledge low.
  logic request_in;
  logic acknowledge_synced;
  logic accept;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (acknowledge_level),
    .q     (acknowledge_synced)
  );

  assign accept = request_in & ~request_level & ~reg_ack & ~acknowledge_synced;

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_in <= 1'b0;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      request_in <= reg_req;
      if (accept) begin
        request_level <= 1'b1;
      end else if (reg_ack && !request_in) begin
        request_level <= 1'b0;
        reg_ack <= 1'b0;
      end else if (request_level && acknowledge_synced && !reg_ack) begin
        reg_ack <= 1'b1;
        if (!hold_write) begin
          reg_rdata <= read_data;
        end
      end
    end
  end

  // The held request has no reset, so that rst_reg_n never changes it under a core side that samples it.
  always_ff @(posedge clk_reg) begin
    if (accept) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // CORE SIDE SYNCHRONIZERS
  logic request_synced;
  logic core_held;

  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (core_side_rst_n),
    .d     (request_level),
    .q     (request_synced)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (clk_core),
    .rst_n (core_side_rst_n),
    .d     (core_reset_level),
    .q     (core_held)
  );

  // CORE SIDE
  // An access in flight when the core reset arrives is lost with the register file. The
  // reset level is seen two cycles late and stays high one edge past the release, so
  // issue_age skips the three views that cannot tell whether the register file sampled the
  // request. A later view of the reset while the access is still pending clears it, and the
  // access is issued again once the core is out of reset.
  logic       access_pending;
  logic [1:0] issue_age;
  logic       issue;
  logic       lost;

  assign issue = request_synced & ~access_pending & ~acknowledge_level & ~core_held & ~acc_busy;
  assign lost = access_pending & core_held & (issue_age == 2'd0);

  always_ff @(posedge clk_core or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      acc_req <= 1'b0;
      access_pending <= 1'b0;
      issue_age <= '0;
      acknowledge_level <= 1'b0;
      read_data <= '0;
    end else begin
      acc_req <= issue;
      if (issue) begin
        issue_age <= 2'd3;
      end else if (issue_age != 2'd0) begin
        issue_age <= issue_age - 2'd1;
      end
      if (issue) begin
        access_pending <= 1'b1;
      end else if (access_pending && acc_done) begin
        access_pending <= 1'b0;
        acknowledge_level <= 1'b1;
        read_data <= acc_rdata;
      end else if (lost) begin
        access_pending <= 1'b0;
      end else if (acknowledge_level && !request_synced) begin
        acknowledge_level <= 1'b0;
      end
    end
  end

  // ACCESS REGISTERS
  // The register file and the channels sample these one and two cycles after the issue, and only
  // rst_core_n resets them. A reset here would clear them asynchronously under a write that the
  // core has already taken, and a reset edge near the sampling edge could then write a mix of old
  // and cleared bits into another register. Without a reset they hold the request until the next issue.
  always_ff @(posedge clk_core) begin
    if (issue) begin
      acc_write <= hold_write;
      acc_addr <= hold_addr;
      acc_wdata <= hold_wdata;
    end
  end

endmodule
