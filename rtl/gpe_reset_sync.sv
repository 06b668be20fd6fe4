// ==========================================================================
// gpe_reset_sync.sv    Reset synchronizer, clocked assertion and release
// ==========================================================================

module gpe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // Both edges of the reset pass through the chain, because every register
  // behind it is reset synchronously and its clock runs during reset.
  gpe_sync u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_out)
  );

endmodule
