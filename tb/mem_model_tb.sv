// Testbench of the macro wrappers and simulation models: whole-word writes, unknown idle reads and a short march.
`timescale 1ns / 1ps

module mem_model_tb;

  logic clk = 1'b0;
  int   errors = 0;

  always #0.4165 clk = ~clk;

  initial begin
    #20us;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  // FUNCTIONAL SIDE
  logic        ce = 1'b0;
  logic        we = 1'b0;
  logic [7:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] large_rdata;
  logic [45:0] small_rdata;

  // BIST BUS
  logic        bist_sel = 1'b0;
  logic        bist_ce = 1'b0;
  logic        bist_we = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic [1:0]  bist_write_pair = '0;
  logic        bist_compare = 1'b0;
  logic [1:0]  bist_expect_pair = '0;
  logic        bist_clear = 1'b1;
  logic        large_fail;
  logic        small_fail;

  mem_256x64 u_large (
    .clk              (clk),
    .ce               (ce),
    .we               (we),
    .addr             (addr),
    .wdata            (wdata),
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
    .ce               (ce),
    .we               (we),
    .addr             (addr[4:0]),
    .wdata            (wdata[45:0]),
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

  // FOUR-STATE PROBE
  // A two-state simulator turns x into a value, so there an unknown read is checked as
  // "not the stored word" instead.
  logic probe;
  bit   four_state;

  initial begin
    probe = 1'bx;
    #1;
    four_state = $isunknown(probe);
  end

  function automatic void expect_unknown(string what, logic [63:0] large_word, logic [45:0] small_word,
                                         logic [63:0] stored);
    if (four_state) begin
      if (!$isunknown(large_word) || !$isunknown(small_word)) begin
        $display("ERROR %s: read data is known (%h, %h)", what, large_word, small_word);
        errors++;
      end
    end
    else if (large_word == stored || small_word == stored[45:0]) begin
      $display("ERROR %s: read data still holds the stored word", what);
      errors++;
    end
  endfunction

  function automatic void expect_data(string what, logic [63:0] value);
    if (large_rdata !== value || small_rdata !== value[45:0]) begin
      $display("ERROR %s: read %h and %h, expected %h", what, large_rdata, small_rdata, value);
      errors++;
    end
  endfunction

  // FUNCTIONAL ACCESS
  task automatic access(input logic enable, input logic write, input logic [7:0] address,
                        input logic [63:0] value);
    @(negedge clk);
    ce = enable;
    we = write;
    addr = address;
    wdata = value;
  endtask

  // BIST OPERATIONS
  // The bench lays out the bus as the controller does: the write pair with the operation,
  // compare and expected pair one cycle later.
  logic        op_ce = 1'b0;
  logic        op_we = 1'b0;
  logic [7:0]  op_addr = '0;
  logic [1:0]  op_data = '0;
  logic        stage1_read = 1'b0;
  logic [1:0]  stage1_data = '0;

  always @(posedge clk) begin
    bist_ce <= op_ce;
    bist_we <= op_we;
    bist_addr <= op_addr;
    bist_write_pair <= op_data;
    stage1_read <= op_ce & ~op_we;
    stage1_data <= op_data;
    bist_compare <= stage1_read;
    bist_expect_pair <= stage1_data;
  end

  task automatic operation(input logic write, input logic [7:0] address, input logic [1:0] value);
    @(negedge clk);
    op_ce = 1'b1;
    op_we = write;
    op_addr = address;
    op_data = value;
  endtask

  task automatic idle_bus(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      op_ce = 1'b0;
      op_we = 1'b0;
    end
  endtask

  // March C- over a few words; check inverts the expected data of the last element.
  localparam int WORDS = 8;

  task automatic march(input bit check);
    logic [1:0] zero;
    logic [1:0] one;

    zero = 2'b00;
    one = 2'b11;
    for (int word = 0; word < WORDS; word++) begin
      operation(1'b1, 8'(word), zero);
    end
    for (int word = 0; word < WORDS; word++) begin
      operation(1'b0, 8'(word), zero);
      operation(1'b1, 8'(word), one);
    end
    for (int word = 0; word < WORDS; word++) begin
      operation(1'b0, 8'(word), one);
      operation(1'b1, 8'(word), zero);
    end
    for (int word = WORDS - 1; word >= 0; word--) begin
      operation(1'b0, 8'(word), zero);
      operation(1'b1, 8'(word), one);
    end
    for (int word = WORDS - 1; word >= 0; word--) begin
      operation(1'b0, 8'(word), one);
      operation(1'b1, 8'(word), zero);
    end
    for (int word = 0; word < WORDS; word++) begin
      operation(1'b0, 8'(word), check ? one : zero);
    end
    idle_bus(4);
  endtask

  // SEQUENCE
  initial begin
    logic [63:0] pattern;

    pattern = 64'hA5C3_0F96_5A3C_F069;
    repeat (3) @(posedge clk);
    @(negedge clk);
    bist_clear = 1'b0;

    // Whole-word write: ones then zeros, zeros read back
    access(1'b1, 1'b1, 8'd5, ~64'h0);
    access(1'b1, 1'b1, 8'd5, 64'h0);
    access(1'b1, 1'b0, 8'd5, 64'h0);
    access(1'b0, 1'b0, 8'd0, 64'h0);
    expect_data("ones then zeros", 64'h0);

    // Read data unknown after an idle cycle and after a write
    access(1'b1, 1'b1, 8'd6, pattern);
    access(1'b1, 1'b0, 8'd6, 64'h0);
    access(1'b0, 1'b0, 8'd0, 64'h0);
    expect_data("pattern", pattern);
    access(1'b1, 1'b1, 8'd7, ~pattern);
    expect_unknown("idle cycle", large_rdata, small_rdata, pattern);
    access(1'b0, 1'b0, 8'd0, 64'h0);
    expect_unknown("write cycle", large_rdata, small_rdata, pattern);

    // Good march
    @(negedge clk);
    bist_sel = 1'b1;
    march(1'b0);
    if (large_fail !== 1'b0 || small_fail !== 1'b0) begin
      $display("ERROR good march: fail flags %b %b", large_fail, small_fail);
      errors++;
    end

    // An address above 31 leaves the small macro idle: word 8 must keep its zero.
    @(negedge clk);
    bist_sel = 1'b0;
    access(1'b1, 1'b1, 8'd8, 64'h0);
    access(1'b0, 1'b0, 8'd0, 64'h0);
    @(negedge clk);
    bist_sel = 1'b1;
    operation(1'b1, 8'd40, 2'b11);
    idle_bus(2);
    @(negedge clk);
    bist_sel = 1'b0;
    access(1'b1, 1'b0, 8'd8, 64'h0);
    access(1'b0, 1'b0, 8'd0, 64'h0);
    if (small_rdata !== 46'h0) begin
      $display("ERROR address 40 reached the small macro: %h", small_rdata);
      errors++;
    end

    // A pair written by BIST fills the word: bit 0 of the pair on the even bits
    @(negedge clk);
    bist_sel = 1'b1;
    operation(1'b1, 8'd9, 2'b01);
    idle_bus(2);
    @(negedge clk);
    bist_sel = 1'b0;
    access(1'b1, 1'b0, 8'd9, 64'h0);
    access(1'b0, 1'b0, 8'd0, 64'h0);
    expect_data("pair 01 widened", 64'h5555_5555_5555_5555);

    // Check march: every macro must fail, and the flags stay set
    @(negedge clk);
    bist_sel = 1'b1;
    march(1'b1);
    idle_bus(3);
    if (large_fail !== 1'b1 || small_fail !== 1'b1) begin
      $display("ERROR check march: fail flags %b %b", large_fail, small_fail);
      errors++;
    end

    // Clear
    @(negedge clk);
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    idle_bus(2);
    if (large_fail !== 1'b0 || small_fail !== 1'b0) begin
      $display("ERROR clear: fail flags %b %b", large_fail, small_fail);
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
