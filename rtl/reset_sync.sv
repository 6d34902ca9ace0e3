// Reset synchronizer for one clock domain.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,                  // asynchronous, active low, from the pin
  output logic rst_n_out                  // synchronous reset for the domain
);

  // Both edges of the pin are synchronized, because no flop of the domain has an asynchronous
  // reset. Both stages are on the scan chains, so test patterns set the reset through them and
  // no bypass of the pin is needed.
  sync_2ff u_sync_reset (
    .clk      (clk),
    .data_in  (rst_n_in),
    .data_out (rst_n_out)
  );

endmodule
