// Shift test of the scan chains on the routed netlist.
`timescale 1ps/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PERIOD = 10000;          // tester shift clock, 100 MHz
  localparam int EXTRA = 64;              // cycles compared beyond the longest chain
  localparam int MAX_CYCLES = 4096;

  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic test_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  int length [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];

  // Functional inputs stay open: with scan_en = 1 every flop takes its scan input.
  hron_mmu dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // STIMULUS AND CHECK
  initial begin
    int longest;
    int cycles;
    int errors;
    int mismatches;
    int first_bad;
    logic expected;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan_shift: no length for chain %0d", chain);
      end
      if (length[chain] < 1) begin
        $fatal(1, "scan_shift: chain %0d has length %0d", chain, length[chain]);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      lfsr[chain] = 32'h1 + 32'h9e3779b9 * (chain + 1);
    end
    cycles = longest + EXTRA;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift: %0d cycles exceed the pattern store", cycles);
    end

    clk = 1'b0;
    hclk = 1'b0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    #(PERIOD);

    // Both clocks rise together, as the tester drives them. Inputs change and outputs are
    // read while the clocks are low, away from either edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #(PERIOD / 2);
      clk = 1'b1;
      hclk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      hclk = 1'b0;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      #(PERIOD / 4);
    end

    // A bit shifted in at cycle t leaves the last flop after the edge of cycle t + length - 1,
    // inverted once at every flop.
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      first_bad = -1;
      for (int cycle = length[chain] - 1; cycle < cycles; cycle++) begin
        expected = sent[chain][cycle - length[chain] + 1] ^ length[chain][0];
        if (seen[chain][cycle] !== expected) begin
          if (first_bad < 0) first_bad = cycle;
          mismatches++;
        end
      end
      if (mismatches) begin
        $display("scan_shift: chain %0d FAIL, %0d of %0d bits wrong from cycle %0d (length %0d)",
                 chain, mismatches, cycles - length[chain] + 1, first_bad, length[chain]);
        errors++;
      end else begin
        $display("scan_shift: chain %0d passes, %0d flops, %0d bits compared", chain, length[chain],
                 cycles - length[chain] + 1);
      end
    end

    if (errors) begin
      $error("scan_shift: FAIL, %0d of %0d chains", errors, CHAINS);
    end else begin
      $display("scan_shift: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
