// Reset synchronizer with asynchronous assertion and a two-flop release.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // The stages hold ones during reset and the output is their complement. A simulation
  // that starts with every flop at zero then still sees the output fall, so flops behind a
  // closed clock gate get their reset as well.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage <= 1'b1;
      second_stage <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      second_stage <= first_stage;
    end
  end

  // Scan shift and capture drive the reset pin directly from the port.
  assign rst_out_n = test_mode ? rst_in_n : ~second_stage;

endmodule
