// Ring of the last 128 records in a 256x32 SRAM, and the record feed to the link queue.
module record_history (
  input  logic        clk,
  input  logic        rst_n,

  // RECORDS
  input  logic        rec_valid,
  input  logic [63:0] rec_data,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [6:0]  history_ptr,

  // REGISTER PORT
  input  logic        rd_req,
  input  logic [7:0]  rd_addr,
  output logic        rd_done,
  output logic [31:0] rd_data,

  // SRAM PINS
  output logic        ram_cs,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [31:0] ram_wdata,
  input  logic [31:0] ram_rdata
);

  // RECORD STROBE
  // rec_valid leaves a flop behind the channel clock gate and stays high if the gate closes right after a
  // record. Records are at least four cycles apart, so only its rising edge is taken.
  logic record_last;
  logic record_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_last <= 1'b0;
    end else begin
      record_last <= rec_valid;
    end
  end

  assign record_take = rec_valid & ~record_last;

  // RECORD HOLD AND LINK FEED
  logic high_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      high_pending <= 1'b0;
      history_ptr <= '0;
    end else begin
      out_valid <= record_take;
      high_pending <= record_take;
      if (high_pending) begin
        history_ptr <= history_ptr + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_take) begin
      out_data <= rec_data;
    end
  end

  // PORT ARBITRATION
  // The two record words take the port in consecutive cycles ahead of a register read.
  logic register_pending;
  logic register_request;
  logic register_grant;

  assign register_request = rd_req | register_pending;
  assign register_grant = register_request & ~record_take & ~high_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_pending <= 1'b0;
    end else begin
      register_pending <= register_request & ~register_grant;
    end
  end

  // SRAM PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_cs <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_cs <= record_take | high_pending | register_grant;
      ram_we <= record_take | high_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (record_take) begin
      ram_addr <= {history_ptr, 1'b0};
      ram_wdata <= rec_data[31:0];
    end else if (high_pending) begin
      ram_addr <= {history_ptr, 1'b1};
      ram_wdata <= out_data[63:32];
    end else if (register_grant) begin
      ram_addr <= rd_addr;
    end
  end

  // READ RETURN
  logic [2:0] register_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_stage <= '0;
    end else begin
      register_stage <= {register_stage[1:0], register_grant};
    end
  end

  assign rd_done = register_stage[2];
  assign rd_data = ram_rdata;

endmodule
