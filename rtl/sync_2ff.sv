// Two-flop synchronizer for one level signal.
module sync_2ff (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first;                            // may go metastable
  logic second;

  always_ff @(posedge clk) begin
    first <= data_in;
    second <= first;
  end

  assign data_out = second;

endmodule
