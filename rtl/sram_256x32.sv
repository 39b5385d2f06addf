// Wrapper of one 256x32 SRAM macro using port 0 only.
module sram_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        cs,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] macro_dout;
  logic [31:0] unused_dout;

  // MACRO
  // Chip select is held inactive in test mode so that scan shifting never reaches the array.
  // Port 1 is unused, and its inputs are tied. The clock is held high, because the port samples its
  // select only on a clock edge, and a high clock holds the word line and sense enables off whatever
  // state the select register powers up in.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~(cs & ~test_mode)),
    .web0   (~we),
    .wmask0 (4'hF),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (macro_dout),
    .clk1   (1'b1),
    .csb1   (1'b1),
    .addr1  ('0),
    .dout1  (unused_dout)
  );

  // READ DATA REGISTER
  // Loaded at every rising edge with no logic in front, because dout0 settles only after the falling edge.
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

endmodule
