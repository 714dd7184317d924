// ============================================================================
// march_reset.sv              Partition reset retiming with scan bypass
// ============================================================================

module march_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic partition_rst_n
);

  reset_sync u_retime (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (partition_rst_n)
  );

endmodule
