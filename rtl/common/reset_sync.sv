// ============================================================================
// reset_sync.sv               Reset synchronizer with scan bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  sync_2ff #(.RESET_VALUE(1'b0)) u_release (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (released)
  );

  // In test mode the reset comes from the pin, so shifting a 0 through the
  // synchronizer flops cannot reset the chains.
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
