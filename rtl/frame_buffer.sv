// Ping-pong frame store of equalized samples in two 512x32 SRAMs.
module frame_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        channel_enable,
  input  logic        cfg_freeze,

  // EQUALIZED SAMPLES
  input  logic        eq_valid,
  input  logic [15:0] eq_sample,
  input  logic [25:0] eq_time,
  input  logic        eq_gap,
  input  logic        eq_lock,
  input  logic [15:0] eq_index,

  // FRAME STARTS AND CLOSE REPORTS
  input  logic        fs_valid,
  input  logic [15:0] fs_index,
  input  logic [11:0] fs_seq,
  output logic        fc_valid,
  output logic [11:0] fc_seq,
  output logic        fc_invalid,
  output logic [25:0] fc_period,
  output logic [10:0] fc_length,
  output logic        fc_stored,
  output logic        fc_buffer,
  output logic        buffer_reused,
  output logic        buffer_reused_id,
  output logic        lock_clear,
  output logic        relock_wait,

  // REREAD PORT
  input  logic        rv_req,
  input  logic        rv_buffer,
  input  logic [8:0]  rv_addr,
  output logic        rv_grant,
  output logic        rv_rdata_valid,
  output logic [31:0] rv_rdata,

  // REGISTER PORT
  input  logic        rd_req,
  input  logic [9:0]  rd_addr,        // bit 9 selects the buffer
  output logic        rd_done,
  output logic [31:0] rd_data,

  // TAGS
  output logic [11:0] tag0,
  output logic        tag0_valid,
  output logic [11:0] tag1,
  output logic        tag1_valid,

  // SRAM PINS
  output logic        ram0_cs,
  output logic        ram0_we,
  output logic [8:0]  ram0_addr,
  output logic        ram1_cs,
  output logic        ram1_we,
  output logic [8:0]  ram1_addr,
  output logic [31:0] ram_wdata,      // shared by both SRAMs
  input  logic [31:0] ram0_rdata,
  input  logic [31:0] ram1_rdata
);

  localparam logic [10:0] FRAME_SHORTEST = 11'd955;
  localparam logic [10:0] FRAME_LONGEST = 11'd965;

  // STROBE QUALIFICATION
  // Strobes from the datapath leave flops behind the channel clock gate and hold their last value once
  // the gate closes. They are taken only in a cycle that follows a datapath clock edge, which is when
  // channel_enable was high one cycle earlier, so channel_enable must be the signal that drives the gate.
  logic datapath_ticked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_ticked <= 1'b0;
    end else begin
      datapath_ticked <= channel_enable;
    end
  end

  logic sample_take;
  logic start_take;
  logic reread_request;

  assign sample_take = eq_valid & datapath_ticked;
  assign start_take = fs_valid & datapath_ticked;
  assign reread_request = rv_req & datapath_ticked & ~rv_grant;

  // PENDING FRAME STARTS
  // Two entries, because boundaries can lie as little as 47 grid samples apart while a start is announced
  // up to 64 samples ahead.
  logic [1:0]       pending_valid;
  logic [1:0][15:0] pending_index;
  logic [1:0][11:0] pending_seq;
  logic [1:0]       pending_valid_next;
  logic [1:0][15:0] pending_index_next;
  logic [1:0][11:0] pending_seq_next;
  logic             start_hit;

  assign start_hit = sample_take & pending_valid[0] & (eq_index == pending_index[0]);

  always_comb begin
    pending_valid_next = pending_valid;
    pending_index_next = pending_index;
    pending_seq_next = pending_seq;

    if (start_hit) begin
      pending_valid_next = {1'b0, pending_valid[1]};
      pending_index_next[0] = pending_index[1];
      pending_seq_next[0] = pending_seq[1];
    end

    if (start_take) begin
      if (!pending_valid_next[0]) begin
        pending_valid_next[0] = 1'b1;
        pending_index_next[0] = fs_index;
        pending_seq_next[0] = fs_seq;
      end else begin
        pending_valid_next[1] = 1'b1;
        pending_index_next[1] = fs_index;
        pending_seq_next[1] = fs_seq;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= pending_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    pending_index <= pending_index_next;
    pending_seq <= pending_seq_next;
  end

  // CURRENT FRAME
  logic        frame_open;
  logic [11:0] frame_seq;
  logic        frame_stored;
  logic        frame_ram;          // SRAM that the frame is written to
  logic        frame_invalid;
  logic        frame_gap;
  logic [10:0] frame_count;        // local index of the next sample, held at 1024
  logic [25:0] frame_start_time;
  logic        last_ram;           // SRAM of the last stored frame
  logic [15:0] low_sample;
  logic        sample_bad;
  logic        store_start;
  logic        store_word;
  logic        frame_close;

  assign sample_bad = ~eq_lock | eq_gap;
  assign store_start = start_hit & ~cfg_freeze;
  assign frame_close = start_hit & frame_open;
  assign store_word = sample_take & ~start_hit & frame_open & frame_stored & frame_count[0] & ~frame_count[10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      frame_stored <= 1'b0;
      frame_ram <= 1'b0;
      frame_invalid <= 1'b0;
      frame_gap <= 1'b0;
      frame_count <= '0;
      last_ram <= 1'b1;
    end else if (start_hit) begin
      frame_open <= 1'b1;
      frame_stored <= store_start;
      frame_invalid <= sample_bad;
      frame_gap <= eq_gap;
      frame_count <= 11'd1;
      if (store_start) begin
        frame_ram <= ~last_ram;
        last_ram <= ~last_ram;
      end
    end else if (sample_take && frame_open) begin
      frame_invalid <= frame_invalid | sample_bad;
      frame_gap <= frame_gap | eq_gap;
      if (!frame_count[10]) begin
        frame_count <= frame_count + 11'd1;
      end
    end
  end

  // FRAME DATA
  // Registers that are read only under a reset valid bit carry no reset of their own.
  always_ff @(posedge clk) begin
    if (start_hit) begin
      frame_seq <= pending_seq[0];
      frame_start_time <= eq_time;
    end
    if (sample_take && (start_hit || !frame_count[0])) begin
      low_sample <= eq_sample;
    end
  end

  // FRAME LENGTH
  // A frame of more than 1024 samples leaves the count at 1024, outside the window as well. A frame that
  // holds a gap has lost samples, so only a frame without one counts as slipped.
  logic       length_outside;
  logic       slipped;
  logic [1:0] slip_count;
  logic       slip_unlock;
  logic       unlock_held;

  assign length_outside = (frame_count < FRAME_SHORTEST) | (frame_count > FRAME_LONGEST);
  assign slipped = length_outside & ~frame_gap & ~eq_gap;
  assign slip_unlock = frame_close & slipped & (slip_count == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_count <= '0;
    end else if (frame_close) begin
      if (!slipped || slip_unlock) begin
        slip_count <= '0;
      end else begin
        slip_count <= slip_count + 2'd1;
      end
    end
  end

  // The lock score must be cleared before the error of the fourth grid sample after the frame start,
  // which can reach the phase detector in the next cycle, so the clear goes to it without a register.
  // It is held until a cycle in which the datapath clock runs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unlock_held <= 1'b0;
    end else begin
      unlock_held <= (slip_unlock | unlock_held) & ~channel_enable;
    end
  end

  assign lock_clear = slip_unlock | unlock_held;

  // RELOCK
  // The score recovers within a frame after a clear, so the lock bit of the status registers reads 0 from
  // the clear until two frames in a row close inside the window without a gap.
  logic       relock_pass;
  logic       relock_passes;

  assign relock_pass = ~length_outside & ~frame_gap & ~eq_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      relock_wait <= 1'b0;
      relock_passes <= 1'b0;
    end else if (slip_unlock) begin
      relock_wait <= 1'b1;
      relock_passes <= 1'b0;
    end else if (frame_close && relock_wait) begin
      relock_passes <= relock_pass & ~relock_passes;
      if (relock_pass && relock_passes) begin
        relock_wait <= 1'b0;
      end
    end
  end

  // CLOSE REPORT AND TAGS
  // The close report and the reuse strobe go to burst_timing behind the channel clock gate. Each is held
  // until a cycle with channel_enable high, whose edge reaches burst_timing, so a disable cannot swallow
  // it. The gap flag of the sample that opens the next frame also invalidates the frame it closes,
  // because that sample's time stamp ends the period.
  logic [1:0]       tag_valid;
  logic [1:0][11:0] tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fc_valid <= 1'b0;
      fc_invalid <= 1'b0;
      fc_stored <= 1'b0;
      fc_buffer <= 1'b0;
    end else begin
      fc_valid <= frame_close | (fc_valid & ~channel_enable);
      if (start_hit) begin
        fc_invalid <= frame_invalid | eq_gap | length_outside;
        fc_stored <= frame_stored;
        fc_buffer <= frame_ram;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_hit) begin
      fc_seq <= frame_seq;
      fc_period <= eq_time - frame_start_time;
      fc_length <= frame_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_reused <= 1'b0;
      buffer_reused_id <= 1'b0;
      tag_valid <= '0;
      tag <= '0;
    end else begin
      buffer_reused <= store_start | (buffer_reused & ~channel_enable);
      if (store_start) begin
        buffer_reused_id <= ~last_ram;
        tag_valid[~last_ram] <= 1'b1;
        tag[~last_ram] <= pending_seq[0];
      end
    end
  end

  assign tag0 = tag[0];
  assign tag0_valid = tag_valid[0];
  assign tag1 = tag[1];
  assign tag1_valid = tag_valid[1];

  // PORT ARBITRATION
  // Per SRAM the frame write goes first, then a register read, then a reread. Words are written at most
  // every other cycle, so a read waits at most one cycle.
  logic [1:0] write_claim;
  logic       register_pending;
  logic       register_request;
  logic       register_ram;
  logic       register_grant;
  logic       reread_grant;

  assign write_claim[0] = store_word & ~frame_ram;
  assign write_claim[1] = store_word & frame_ram;
  assign register_request = rd_req | register_pending;
  assign register_ram = rd_addr[9];
  assign register_grant = register_request & ~write_claim[register_ram];
  assign reread_grant = reread_request & ~write_claim[rv_buffer] & ~(register_grant & (register_ram == rv_buffer));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_pending <= 1'b0;
    end else begin
      register_pending <= register_request & ~register_grant;
    end
  end

  // SRAM PIN REGISTERS
  // Every pin leaves a flop, placed at the mouth of the access channel, so an access is decided one cycle
  // before the SRAM samples it.
  logic [1:0]      ram_cs;
  logic [1:0]      ram_we;
  logic [1:0][8:0] ram_addr;
  logic [1:0]      register_select;
  logic [1:0]      reread_select;

  assign register_select[0] = register_grant & ~register_ram;
  assign register_select[1] = register_grant & register_ram;
  assign reread_select[0] = reread_grant & ~rv_buffer;
  assign reread_select[1] = reread_grant & rv_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_cs <= '0;
      ram_we <= '0;
    end else begin
      ram_cs <= write_claim | register_select | reread_select;
      ram_we <= write_claim;
    end
  end

  always_ff @(posedge clk) begin
    for (int ram = 0; ram < 2; ram++) begin
      if (write_claim[ram]) begin
        ram_addr[ram] <= frame_count[9:1];
      end else if (register_select[ram]) begin
        ram_addr[ram] <= rd_addr[8:0];
      end else if (reread_select[ram]) begin
        ram_addr[ram] <= rv_addr;
      end
    end
    if (store_word) begin
      ram_wdata <= {eq_sample, low_sample};
    end
  end

  assign ram0_cs = ram_cs[0];
  assign ram0_we = ram_we[0];
  assign ram0_addr = ram_addr[0];
  assign ram1_cs = ram_cs[1];
  assign ram1_we = ram_we[1];
  assign ram1_addr = ram_addr[1];

  // READ RETURN
  // A read granted in cycle c is on the wrapper's read-data register in cycle c+3.
  logic [2:0] register_stage;
  logic [2:0] register_stage_ram;
  logic [2:0] reread_stage;
  logic [2:0] reread_stage_ram;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_stage <= '0;
      reread_stage <= '0;
    end else begin
      register_stage <= {register_stage[1:0], register_grant};
      reread_stage <= {reread_stage[1:0], reread_grant};
    end
  end

  always_ff @(posedge clk) begin
    register_stage_ram <= {register_stage_ram[1:0], register_ram};
    reread_stage_ram <= {reread_stage_ram[1:0], rv_buffer};
  end

  assign rd_done = register_stage[2];
  assign rd_data = register_stage_ram[2] ? ram1_rdata : ram0_rdata;
  assign rv_grant = reread_stage[0];
  assign rv_rdata_valid = reread_stage[2];
  assign rv_rdata = reread_stage_ram[2] ? ram1_rdata : ram0_rdata;

endmodule
