// ------------------------------------------------------------------------------
// rns_reset_sync  Reset copy for one clock domain
// ------------------------------------------------------------------------------

module rns_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_sync;

  // Pin level, assertion and release both synchronized
  rns_sync_2ff #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n_async),
    .q   (rst_n_sync)
  );

  // Held off in test mode, so that scan alone sets the state. The pin
  // reaches nothing but the synchronizer, in every mode.
  assign rst = !rst_n_sync && !test_mode;

endmodule
