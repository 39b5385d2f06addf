// Eight-entry asynchronous sample FIFO from the ADC clock into the core clock.
module sample_fifo (
  input  logic       wr_clk,
  input  logic       wr_rst_n,
  input  logic [9:0] wr_data,
  input  logic       wr_valid,
  input  logic       core_reset_level,
  input  logic       channel_enable,
  input  logic       rd_clk,
  input  logic       rd_rst_n,
  input  logic       adc_reset_level,
  output logic       smp_valid,
  output logic [9:0] smp_data,
  output logic       smp_gap,
  output logic       gap_event
);

  localparam int DEPTH = 8;
  localparam logic [2:0] STARTUP_HOLD = 3'd7;     // pointer chain refill after a core reset
  localparam logic [2:0] ADC_RESET_HOLD = 3'd3;   // after the ADC reset level falls

  // STORAGE
  logic [10:0] storage [DEPTH];   // gap flag in bit 10

  // POINTERS
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] read_binary;
  logic [3:0] read_gray;

  function automatic logic [3:0] binary_to_gray(input logic [3:0] value);
    return value ^ {1'b0, value[3:1]};
  endfunction

  function automatic logic [3:0] gray_to_binary(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // WRITE SIDE SYNCHRONIZERS
  logic [3:0] read_gray_synced;
  logic       core_flush;
  logic       write_enable;

  sync_2ff #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (core_reset_level),
    .q     (core_flush)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_enable_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (channel_enable),
    .q     (write_enable)
  );

  // WRITE SIDE
  logic       full;
  logic       write_accept;
  logic       write_gap;
  logic [3:0] write_binary_next;

  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign write_accept = wr_valid & write_enable & ~core_flush & ~full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
      write_gap <= 1'b1;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray <= binary_to_gray(write_binary_next);
      write_gap <= 1'b0;
    end else if (wr_valid) begin
      write_gap <= 1'b1;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write_accept) begin
      storage[write_binary[2:0]] <= {write_gap, wr_data};
    end
  end

  // READ SIDE SYNCHRONIZERS
  // The write pointer takes two stages more than the ADC reset level. When the ADC reset
  // clears the write pointer, the flush is then seen no later than the pointer jump, so
  // no stale entry is read before the flush starts.
  logic [3:0] write_gray_early;
  logic [3:0] write_gray_synced;
  logic       adc_flush;

  sync_2ff #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_gray),
    .q     (write_gray_early)
  );

  sync_2ff #(
    .WIDTH (4)
  ) u_write_pointer_delay (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_gray_early),
    .q     (write_gray_synced)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_adc_reset_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (adc_reset_level),
    .q     (adc_flush)
  );

  // READ SIDE FLUSH
  // The flush holds for a few cycles after a core reset and after the ADC reset level falls.
  // The pointer synchronizers restart from zero after a core reset, and a short ADC reset can
  // end before its pointer jump has reached the read side, so the read pointer keeps
  // following the write pointer until the chain holds a steady value. The ADC hold ends
  // before the first sample written after that reset can arrive.
  logic       enable_previous;
  logic [2:0] flush_count;
  logic       flush;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      enable_previous <= 1'b0;
      flush_count <= STARTUP_HOLD;
    end else begin
      enable_previous <= channel_enable;
      if (adc_flush && (flush_count < ADC_RESET_HOLD)) begin
        flush_count <= ADC_RESET_HOLD;
      end else if (flush_count != 3'd0) begin
        flush_count <= flush_count - 3'd1;
      end
    end
  end

  assign flush = adc_flush | (channel_enable & ~enable_previous) | (flush_count != 3'd0);

  // READ SIDE
  logic        empty;
  logic        read;
  logic        read_gap;
  logic [10:0] read_word;
  logic [3:0]  read_binary_next;

  assign empty = read_gray == write_gray_synced;
  assign read = channel_enable & ~flush & ~empty & ~smp_valid;
  assign read_word = storage[read_binary[2:0]];
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      read_gap <= 1'b1;
      smp_valid <= 1'b0;
      smp_data <= '0;
      smp_gap <= 1'b0;
      gap_event <= 1'b0;
    end else begin
      smp_valid <= read;
      gap_event <= read & (read_word[10] | read_gap);
      if (flush) begin
        read_binary <= gray_to_binary(write_gray_synced);
        read_gray <= write_gray_synced;
        read_gap <= 1'b1;
      end else if (read) begin
        read_binary <= read_binary_next;
        read_gray <= binary_to_gray(read_binary_next);
        read_gap <= 1'b0;
        smp_data <= read_word[9:0];
        smp_gap <= read_word[10] | read_gap;
      end
    end
  end

endmodule
