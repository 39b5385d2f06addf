// Input registers for one ADC sample stream.
module adc_capture (
  input  logic       clk_adc,
  input  logic       rst_n,
  input  logic [9:0] adc_data,
  input  logic       adc_valid,
  output logic [9:0] cap_data,
  output logic       cap_valid
);

  always_ff @(posedge clk_adc or negedge rst_n) begin
    if (!rst_n) begin
      cap_data <= '0;
      cap_valid <= 1'b0;
    end else begin
      cap_data <= adc_data;
      cap_valid <= adc_valid;
    end
  end

endmodule
