// Unit testbench of mbist_ctrl with one collar of each size: good run, check run and run length.
`timescale 1ns / 1ps

module mbist_ctrl_tb;

  import hron_mmu_pkg::*;

  localparam int LARGE_BIT = 5;
  localparam int SMALL_BIT = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #0.4165 clk = ~clk;

  initial begin
    #100us;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  logic                    run = 1'b0;
  logic                    check = 1'b0;
  logic                    busy;
  logic                    done;
  logic                    fail;
  logic [LARGE_MACROS-1:0] fail_large;
  logic [SMALL_MACROS-1:0] fail_small;
  logic                    bist_sel;
  logic                    bist_ce;
  logic                    bist_we;
  logic [7:0]              bist_addr;
  logic [1:0]              bist_write_pair;
  logic                    bist_compare;
  logic [1:0]              bist_expect_pair;
  logic                    bist_clear;
  logic [LARGE_MACROS-1:0] collar_fail_large;
  logic [SMALL_MACROS-1:0] collar_fail_small;
  logic                    large_fail;
  logic                    small_fail;
  logic [63:0]             large_rdata;
  logic [45:0]             small_rdata;

  always_comb begin
    collar_fail_large = '0;
    collar_fail_small = '0;
    collar_fail_large[LARGE_BIT] = large_fail;
    collar_fail_small[SMALL_BIT] = small_fail;
  end

  mbist_ctrl dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .run               (run),
    .check             (check),
    .busy              (busy),
    .done              (done),
    .fail              (fail),
    .fail_large        (fail_large),
    .fail_small        (fail_small),
    .bist_sel          (bist_sel),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_write_pair   (bist_write_pair),
    .bist_compare      (bist_compare),
    .bist_expect_pair  (bist_expect_pair),
    .bist_clear        (bist_clear),
    .collar_fail_large (collar_fail_large),
    .collar_fail_small (collar_fail_small)
  );

  mem_256x64 u_large (
    .clk              (clk),
    .ce               (1'b0),
    .we               (1'b0),
    .addr             (8'd0),
    .wdata            (64'd0),
    .rdata            (large_rdata),
    .bist_sel         (bist_sel),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_write_pair  (bist_write_pair),
    .bist_compare     (bist_compare),
    .bist_expect_pair (bist_expect_pair),
    .bist_clear       (bist_clear),
    .bist_fail        (large_fail)
  );

  mem_32x46 u_small (
    .clk              (clk),
    .ce               (1'b0),
    .we               (1'b0),
    .addr             (5'd0),
    .wdata            (46'd0),
    .rdata            (small_rdata),
    .bist_sel         (bist_sel),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_write_pair  (bist_write_pair),
    .bist_compare     (bist_compare),
    .bist_expect_pair (bist_expect_pair),
    .bist_clear       (bist_clear),
    .bist_fail        (small_fail)
  );

  // Count the operations that each macro sees
  int large_reads;
  int large_writes;
  int small_reads;
  int small_writes;

  always @(posedge clk) begin
    if (u_large.ram_ce === 1'b1) begin
      if (u_large.ram_we) large_writes++;
      else large_reads++;
    end
    if (u_small.ram_ce === 1'b1) begin
      if (u_small.ram_we) small_writes++;
      else small_reads++;
    end
  end

  task automatic march(input bit check_value, output int cycles);
    large_reads = 0;
    large_writes = 0;
    small_reads = 0;
    small_writes = 0;
    @(negedge clk);
    run = 1'b1;
    check = check_value;
    @(negedge clk);
    run = 1'b0;
    cycles = 1;
    if (busy !== 1'b1 || done !== 1'b0 || bist_sel !== 1'b1) begin
      $display("ERROR start: busy %b done %b select %b", busy, done, bist_sel);
      errors++;
    end
    while (busy === 1'b1 && cycles < 20000) begin
      @(negedge clk);
      cycles++;
    end
    $display("march with check %0d: %0d cycles, large %0d reads %0d writes, small %0d reads %0d writes",
             check_value, cycles, large_reads, large_writes, small_reads, small_writes);
    if (cycles >= 20000 || done !== 1'b1 || bist_sel !== 1'b0) begin
      $display("ERROR end: cycles %0d done %b select %b", cycles, done, bist_sel);
      errors++;
    end
    if (large_reads != 2 * 5 * 256 || large_writes != 2 * 5 * 256
        || small_reads != 2 * 5 * 32 || small_writes != 2 * 5 * 32) begin
      $display("ERROR operation counts");
      errors++;
    end
  endtask

  initial begin
    int cycles;
    logic [LARGE_MACROS-1:0] large_expected;
    logic [SMALL_MACROS-1:0] small_expected;

    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    if (busy !== 1'b0 || done !== 1'b0 || fail !== 1'b0 || bist_sel !== 1'b0 || bist_ce !== 1'b0
        || large_fail !== 1'b0 || small_fail !== 1'b0) begin
      $display("ERROR after reset");
      errors++;
    end

    // Good run
    march(1'b0, cycles);
    if (fail !== 1'b0 || fail_large !== '0 || fail_small !== '0) begin
      $display("ERROR good run: fail %b %h %h", fail, fail_large, fail_small);
      errors++;
    end

    // Check run: exactly the two connected macros fail
    march(1'b1, cycles);
    large_expected = '0;
    small_expected = '0;
    large_expected[LARGE_BIT] = 1'b1;
    small_expected[SMALL_BIT] = 1'b1;
    if (fail !== 1'b1 || fail_large !== large_expected || fail_small !== small_expected) begin
      $display("ERROR check run: fail %b %h %h", fail, fail_large, fail_small);
      errors++;
    end

    // A start while busy is ignored, and the next good run clears the flags
    fork
      march(1'b0, cycles);
      begin
        repeat (100) @(negedge clk);
        run = 1'b1;
        check = 1'b1;
        @(negedge clk);
        run = 1'b0;
      end
    join
    if (fail !== 1'b0 || fail_large !== '0 || fail_small !== '0) begin
      $display("ERROR second good run: fail %b %h %h", fail, fail_large, fail_small);
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
