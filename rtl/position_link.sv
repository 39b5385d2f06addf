// Record queues of both channels and the round-robin position link.
module position_link (
  input  logic        clk,
  input  logic        rst_n,

  // RECORDS FROM THE CHANNELS
  input  logic [1:0]  record_valid,
  input  logic [63:0] channel0_record,
  input  logic [63:0] channel1_record,
  output logic [1:0]  record_drop,

  // LINK
  input  logic        pos_ready,
  output logic        pos_valid,
  output logic [63:0] pos_data
);

  localparam int DEPTH = 4;
  localparam int OVERFLOW_BIT = 58;

  // QUEUES
  // Pointers carry a wrap bit, so equal pointers mean empty and a difference of four means full.
  logic [63:0] queue [2][DEPTH];
  logic [2:0]  write_pointer [2];
  logic [2:0]  read_pointer [2];
  logic [1:0]  overflow_pending;
  logic [1:0]  full;
  logic [1:0]  waiting;
  logic [1:0]  push;
  logic [63:0] incoming [2];
  logic [63:0] head [2];

  assign incoming[0] = channel0_record;
  assign incoming[1] = channel1_record;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      full[c] = (write_pointer[c] ^ read_pointer[c]) == 3'b100;
      waiting[c] = write_pointer[c] != read_pointer[c];
      push[c] = record_valid[c] & ~full[c];
      record_drop[c] = record_valid[c] & full[c];
      head[c] = queue[c][read_pointer[c][1:0]];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (push[c]) begin
        queue[c][write_pointer[c][1:0]] <= incoming[c] | (64'(overflow_pending[c]) << OVERFLOW_BIT);
      end
    end
  end

  // ARBITER
  // The grant depends on flops only. pos_ready then reaches the output load enable and
  // each queue pop through a single gate.
  logic       last_served;   // channel of the last record loaded
  logic [1:0] grant;
  logic [1:0] idle_grant;
  logic [1:0] pop;
  logic       load;

  assign grant[1] = waiting[1] & (~waiting[0] | ~last_served);
  assign grant[0] = waiting[0] & ~grant[1];
  assign idle_grant = grant & {2{~pos_valid}};
  assign pop = (grant & {2{pos_ready}}) | idle_grant;
  assign load = pos_ready | ~pos_valid;

  // QUEUE POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer[0] <= '0;
      write_pointer[1] <= '0;
      read_pointer[0] <= '0;
      read_pointer[1] <= '0;
      overflow_pending <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (push[c]) begin
          write_pointer[c] <= write_pointer[c] + 3'd1;
          overflow_pending[c] <= 1'b0;
        end else if (record_drop[c]) begin
          overflow_pending[c] <= 1'b1;
        end
        if (pop[c]) begin
          read_pointer[c] <= read_pointer[c] + 3'd1;
        end
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_valid <= 1'b0;
      pos_data <= '0;
      last_served <= 1'b0;
    end else if (load) begin
      pos_valid <= grant != 2'b00;
      if (grant != 2'b00) begin
        pos_data <= grant[1] ? head[1] : head[0];
        last_served <= grant[1];
      end
    end
  end

endmodule
