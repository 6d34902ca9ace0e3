// Reset synchronizer for one clock domain, bypassed in test mode.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,                  // asynchronous, active low, from the pin
  input  logic test_mode,
  output logic rst_n_out                  // synchronous reset for the domain
);

  logic rst_n_synced;

  // Both edges of the pin are synchronized, because no flop of the domain has an asynchronous reset.
  sync_2ff u_sync_reset (
    .clk      (clk),
    .data_in  (rst_n_in),
    .data_out (rst_n_synced)
  );

  // Scan and test patterns drive the reset straight from the pin.
  assign rst_n_out = test_mode ? rst_n_in : rst_n_synced;

endmodule
