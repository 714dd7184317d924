// ============================================================================
// orkney_tb_pose.sv           Head pose source
// ============================================================================
module orkney_tb_pose (
  input  logic        sample_strobe,
  input  logic        drive_strobe,
  input  logic        rst_n,
  input  logic        checks_on,
  output logic [95:0] pose_data,
  output logic        pose_valid,
  input  logic        pose_ready
);

  int          errors;
  int          accepted;
  longint      cycle;
  bit          pending;
  logic [95:0] pending_pose;

  initial begin
    errors         = 0;
    accepted       = 0;
    cycle          = 0;
    pending        = 1'b0;
    pending_pose   = '0;
    pose_valid     = 1'b0;
    pose_data      = '0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL: pose: %s (cycle %0d)", message, cycle);
  endfunction

  // Offered from the next drive point until taken
  function automatic void send(logic [95:0] pose);
    if (pending)
      fail("a pose is offered while the last one waits");
    pending      = 1'b1;
    pending_pose = pose;
  endfunction

  // The pose source shares rst_n
  function automatic void cancel();
    pending = 1'b0;
  endfunction

  // ==========================================================================
  // Sample point
  // ==========================================================================
  always @(posedge sample_strobe) begin
    cycle++;
    if (!rst_n) begin
      if (checks_on && pose_ready)
        fail("pose_ready high while rst_n is asserted");
    end else if (checks_on) begin
      if (pose_valid && pose_ready) begin
        accepted++;
        pending        = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Drive point
  // ==========================================================================
  always @(posedge drive_strobe) begin
    pose_valid <= pending;
    if (pending)
      pose_data <= pending_pose;
  end

endmodule
