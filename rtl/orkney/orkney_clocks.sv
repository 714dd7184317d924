// ============================================================================
// orkney_clocks.sv            Register clock divider, resets and test bypass
// ============================================================================

module orkney_clocks (
  input  logic clk,
  input  logic rst_n,
  input  logic lite_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  output logic clk_lite,
  output logic lite_edge,
  output logic core_rst_n,
  output logic status_rst_n,
  output logic pose_clear,
  output logic lite_ready,
  output logic registers_rst_n,
  output logic port_rst_n
);

  // ==========================================================================
  // Divider and gate
  // ==========================================================================

  logic divider_rst_n;
  logic divider_q;

  // The divider keeps running through either reset alone, so that the other
  // domain keeps its clock. Its release is synchronized to clk (top sign-off,
  // reset crossings). The two stages delay the divider's start by an even
  // number of clk cycles, so its phase against the release stays as it was.
  reset_sync u_divider_reset (
    .clk       (clk),
    .rst_n_in  (rst_n | lite_rst_n),
    .test_mode (test_mode),
    .rst_n_out (divider_rst_n)
  );

  always_ff @(posedge clk or negedge divider_rst_n) begin
    if (!divider_rst_n) begin
      divider_q <= 1'b0;
    end else begin
      divider_q <= ~divider_q;
    end
  end

  // The gate opens for the clk edge that follows a high divider flop
  assign lite_edge = divider_q | test_mode;

  clock_gate u_lite_gate (
    .clk         (clk),
    .enable      (lite_edge),
    .test_enable (scan_en),
    .gated_clk   (clk_lite)
  );

  // ==========================================================================
  // Core reset
  // ==========================================================================

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // ==========================================================================
  // Status reset
  // ==========================================================================

  logic core_sync;
  logic both_sync;

  // The flops that the register domain reads take a copy of rst_n whose
  // assertion is synchronized too, so they change only at clk edges. The
  // last pose clears only while both resets are asserted.
  sync_2ff #(.RESET_VALUE(1'b0)) u_status_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_sync)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_pose_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n | lite_rst_n),
    .q     (both_sync)
  );

  assign status_rst_n = test_mode ? rst_n : core_sync;
  assign pose_clear   = ~both_sync;

  // ==========================================================================
  // Register domain reset
  // ==========================================================================

  logic       lite_sync;
  logic [1:0] lite_delay_q;
  logic       port_reset_in;

  // Assertion is synchronized as well as release, so the core sees the
  // register domain leave service at a clk edge, two cycles before the
  // register file is cleared.
  sync_2ff #(.RESET_VALUE(1'b0)) u_lite_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (lite_rst_n),
    .q     (lite_sync)
  );

  always_ff @(posedge clk) begin
    lite_delay_q <= {lite_delay_q[0], lite_sync};
  end

  assign lite_ready      = lite_sync & lite_delay_q[1];
  assign registers_rst_n = test_mode ? lite_rst_n : lite_delay_q[1];

  // Handshake flops clear at the pin and stay cleared until the register
  // file is out of reset, so no access can be lost to a late clear.
  assign port_reset_in = lite_rst_n & registers_rst_n;

  reset_sync u_port_reset (
    .clk       (clk_lite),
    .rst_n_in  (port_reset_in),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

endmodule
