// Unit testbench of reset_sync: two-edge synchronization of both edges.
`timescale 1ns / 1ps

module reset_sync_tb;

  logic clk = 1'b0;
  logic rst_n_in = 1'b0;
  logic rst_n_out;
  int   errors = 0;

  always #0.4165 clk = ~clk;

  reset_sync dut (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .rst_n_out (rst_n_out)
  );

  task automatic expect_out(input logic value, input string what);
    if (rst_n_out !== value) begin
      $display("ERROR %s: rst_n_out %b", what, rst_n_out);
      errors++;
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #0.1;
    expect_out(1'b0, "during reset");

    // Release takes two edges
    rst_n_in = 1'b1;
    @(posedge clk);
    #0.1;
    expect_out(1'b0, "one edge after release");
    @(posedge clk);
    #0.1;
    expect_out(1'b1, "two edges after release");

    // Assertion is synchronized too
    rst_n_in = 1'b0;
    #0.1;
    expect_out(1'b1, "before an edge");
    repeat (2) @(posedge clk);
    #0.1;
    expect_out(1'b0, "two edges after assertion");

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
