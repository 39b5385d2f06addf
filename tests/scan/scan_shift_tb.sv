// Shifts a random pattern through every scan chain of the stitched netlist and checks each output.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int  CHAINS = 10;
  localparam time PERIOD = 50ns;   // every clock in shift
  localparam int  EXTRA  = 8;      // bits compared past a chain's length

  logic        clk_core = 1'b0;
  logic        clk_adc  = 1'b0;
  logic        clk_reg  = 1'b0;
  logic [9:0]  scan_in  = '0;
  logic [9:0]  scan_out;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        pos_valid;
  logic [63:0] pos_data;

  // DUT
  // Resets stay released, which test_mode passes straight to the flops, and the functional
  // inputs stay idle.
  durian_ssc dut (
    .clk_core   (clk_core),
    .rst_core_n (1'b1),
    .clk_adc    (clk_adc),
    .rst_adc_n  (1'b1),
    .adc0_data  (10'd0),
    .adc0_valid (1'b0),
    .adc1_data  (10'd0),
    .adc1_valid (1'b0),
    .clk_reg    (clk_reg),
    .rst_reg_n  (1'b1),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (12'd0),
    .reg_wdata  (32'd0),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .pos_valid  (pos_valid),
    .pos_data   (pos_data),
    .pos_ready  (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHAIN LENGTHS
  // The stitch stage's report gives one line a chain: index, clock, length, then its wire and ends.
  int    length [CHAINS];
  string clock_name [CHAINS];

  task automatic read_chains();
    string path;
    string line;
    int    file;
    int    chain;
    int    count;
    string clock;
    int    chain_length;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    foreach (length[chain_index]) begin
      length[chain_index] = 0;
    end
    count = 0;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%d %s %d", chain, clock, chain_length) != 3) begin
        continue;
      end
      if (chain < 0 || chain >= CHAINS || length[chain] != 0 || chain_length <= 0) begin
        $fatal(1, "bad chain line in %s: %s", path, line);
      end
      length[chain] = chain_length;
      clock_name[chain] = clock;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $fatal(1, "%s lists %0d chains, not %0d", path, count, CHAINS);
    end
  endtask

  // SHIFT
  // Each cycle the outputs are compared while the clocks are low, then new inputs are driven and
  // every clock rises together. scan_out[i] must give the bit driven length[i] cycles earlier.
  // The run is twice the longest chain plus EXTRA cycles, so every chain is first filled and then
  // compared for at least its length plus EXTRA bits.
  bit sent [CHAINS][$];
  int checked [CHAINS];
  int failed [CHAINS];

  initial begin
    int cycles;
    int bad_chains;

    read_chains();
    cycles = 0;
    foreach (length[chain]) begin
      cycles = (length[chain] > cycles) ? length[chain] : cycles;
    end
    cycles = 2 * cycles + EXTRA;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
            failed[chain]++;
            if (failed[chain] <= 3) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], sent[chain][cycle - length[chain]]);
            end
          end
        end
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][cycle];
      end
      #(PERIOD / 4);
      {clk_core, clk_adc, clk_reg} = 3'b111;
      #(PERIOD / 2);
      {clk_core, clk_adc, clk_reg} = 3'b000;
    end

    bad_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d  %s  length %4d  %4d bits checked  %4d wrong", chain,
               clock_name[chain], length[chain], checked[chain], failed[chain]);
      if (failed[chain] != 0 || checked[chain] < length[chain] + EXTRA) begin
        bad_chains++;
      end
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - bad_chains, bad_chains);
    if (bad_chains != 0) begin
      $error("%0d scan chains do not shift", bad_chains);
    end
    $finish;
  end

endmodule
