// ============================================================================
// orkney_tb.sv                Orkney-SVR top-level self-checking testbench
// ============================================================================
module orkney_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [7:0] ID            = 8'h00;
  localparam logic [7:0] CTRL          = 8'h04;
  localparam logic [7:0] CMD           = 8'h08;
  localparam logic [7:0] STATUS        = 8'h0C;
  localparam logic [7:0] IRQ_STATUS    = 8'h10;
  localparam logic [7:0] FRAME_COUNT   = 8'h14;
  localparam logic [7:0] STEP_COUNT    = 8'h18;
  localparam logic [7:0] MARCH_CYCLES  = 8'h1C;
  localparam logic [7:0] TERRAIN_BASE  = 8'h20;
  localparam logic [7:0] TERRAIN_PITCH = 8'h24;
  localparam logic [7:0] FOCAL         = 8'h28;
  localparam logic [7:0] SHADE         = 8'h44;
  localparam int         REGISTERS     = 18;

  localparam logic [1:0] OKAY          = 2'b00;
  localparam logic [1:0] SLVERR        = 2'b10;
  localparam int         IRQ_LATENCY   = 24;
  localparam int         SETTLE        = 40;

  // Reset value, writable bits and access of each register, by address / 4
  localparam logic [31:0] RESET_VALUE [0:REGISTERS-1] = '{
    32'h4F52_4B31, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000,
    32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_2000, 32'h0000_0400, 32'h0000_0400,
    32'h0000_0000, 32'h0000_0025, 32'h0000_0000, 32'h05A0_0004, 32'h0000_0400, 32'h2000_0080};
  localparam logic [31:0] WRITABLE [0:REGISTERS-1] = '{
    32'h0000_0000, 32'h0000_0003, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000,
    32'h0000_0000, 32'h0000_0000, 32'hFFFF_FFF0, 32'h0000_FFF0, 32'h0000_FFFF, 32'h0000_FFFF,
    32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_FFFF, 32'hFFFF_000F, 32'h0000_07FF, 32'hFFFF_FFFF};
  localparam bit READ_ONLY [0:REGISTERS-1] = '{
    1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0,
    1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};

  // ==========================================================================
  // Clock, strobes and resets
  // ==========================================================================
  logic         clk;
  logic         control_strobe;
  logic         drive_strobe;
  logic         sample_strobe;
  logic         rst_n;
  logic         lite_rst_n;
  logic         checks_on;
  logic         lite_edge_next;

  real          period_ns;
  int           period_ps;
  string        test;
  int           seed;
  int           errors;
  longint       cycle;
  longint       watchdog_cycles;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         clk_lite_out;
  logic         irq;
  logic         scan_enable;
  logic         test_mode;
  logic [19:0]  scan_data;
  logic [19:0]  scan_out;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         pix_tvalid;
  logic         pix_tready;
  logic [63:0]  pix_tdata;
  logic [18:0]  pix_tuser;
  logic         pix_tlast;
  logic [95:0]  pose_data;
  logic         pose_valid;
  logic         pose_ready;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [7:0]   s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [7:0]   s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  orkney dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lite_rst_n     (lite_rst_n),
    .clk_lite_out   (clk_lite_out),
    .irq            (irq),
    .scan_en        (scan_enable),
    .test_mode      (test_mode),
    .scan_in        (scan_data),
    .scan_out       (scan_out),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .pix_tvalid     (pix_tvalid),
    .pix_tready     (pix_tready),
    .pix_tdata      (pix_tdata),
    .pix_tuser      (pix_tuser),
    .pix_tlast      (pix_tlast),
    .pose_data      (pose_data),
    .pose_valid     (pose_valid),
    .pose_ready     (pose_ready),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  // ==========================================================================
  // Interface models
  // ==========================================================================
  orkney_tb_store u_store (
    .sample_strobe  (sample_strobe),
    .drive_strobe   (drive_strobe),
    .rst_n          (rst_n),
    .checks_on      (checks_on),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast)
  );

  orkney_tb_pixel u_pixel (
    .sample_strobe  (sample_strobe),
    .drive_strobe   (drive_strobe),
    .rst_n          (rst_n),
    .checks_on      (checks_on),
    .lite_edge_next (lite_edge_next),
    .pix_tvalid     (pix_tvalid),
    .pix_tready     (pix_tready),
    .pix_tdata      (pix_tdata),
    .pix_tuser      (pix_tuser),
    .pix_tlast      (pix_tlast)
  );

  orkney_tb_pose u_pose (
    .sample_strobe  (sample_strobe),
    .drive_strobe   (drive_strobe),
    .rst_n          (rst_n),
    .checks_on      (checks_on),
    .pose_data      (pose_data),
    .pose_valid     (pose_valid),
    .pose_ready     (pose_ready)
  );

  orkney_tb_lite u_lite (
    .clk            (clk),
    .control_strobe (control_strobe),
    .sample_strobe  (sample_strobe),
    .drive_strobe   (drive_strobe),
    .clk_lite_out   (clk_lite_out),
    .lite_rst_n     (lite_rst_n),
    .checks_on      (checks_on),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
  endfunction

  function automatic int all_errors();
    return errors + u_store.errors + u_pixel.errors + u_pose.errors + u_lite.errors;
  endfunction

  // ==========================================================================
  // Clock with four points per period: edge, control, drive, sample
  // ==========================================================================

  // The sequence acts at the control point, the models drive their inputs at
  // the falling edge and sample the ports a quarter period before the rising
  // edge, so no model races the design or the sequence.
  initial begin
    clk            = 1'b0;
    control_strobe = 1'b0;
    drive_strobe   = 1'b0;
    sample_strobe  = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("BENCH FAIL: no +period_ns given");
      $finish;
    end
    period_ps = int'(period_ns * 1000.0);
    #((period_ps / 2) * 1ps);
    forever begin
      clk            = 1'b1;
      sample_strobe  = 1'b0;
      #((period_ps / 4) * 1ps);
      control_strobe = 1'b1;
      #((period_ps / 2 - period_ps / 4) * 1ps);
      clk            = 1'b0;
      drive_strobe   = 1'b1;
      control_strobe = 1'b0;
      #((3 * period_ps / 4 - period_ps / 2) * 1ps);
      sample_strobe  = 1'b1;
      drive_strobe   = 1'b0;
      #((period_ps - 3 * period_ps / 4) * 1ps);
    end
  end

  // ==========================================================================
  // Register clock and interrupt monitors
  // ==========================================================================
  realtime      clk_rise_time;
  realtime      lite_rise_time;
  bit           lite_at_last_edge;
  bit           both_reset_at_edge;
  int           edges_after_both;
  bit           both_reset_sampled;
  bit           test_mode_at_edge;
  bit           test_mode_sampled;

  logic [1:0]   model_status;
  bit           model_irq_enable;
  int           model_frame_count;
  int           seen_frames_done;
  int           seen_error_events;
  int           irq_mismatch;
  bit           failing;
  bit           keep_going;
  int           failing_cycles;

  always @(posedge clk)
    clk_rise_time = $realtime;

  always @(posedge clk_lite_out)
    lite_rise_time = $realtime;

  always @(posedge drive_strobe) begin
    bit lite_now;

    lite_now           = (lite_rise_time == clk_rise_time);
    both_reset_at_edge = both_reset_sampled;
    if (both_reset_at_edge)
      edges_after_both = 0;
    else if (edges_after_both < 8)
      edges_after_both++;
    test_mode_at_edge  = test_mode_sampled;
    if (checks_on) begin
      if (test_mode_at_edge) begin
        if (!lite_now)
          fail("clk_lite_out misses a clk edge with test_mode high");
      end else if (both_reset_at_edge) begin
        if (lite_now || clk_lite_out)
          fail("clk_lite_out runs while both resets are asserted");
      end else if (edges_after_both <= 3) begin
        if (lite_now)
          fail("clk_lite_out rises within three clk edges after both resets");
      end else if (lite_now == lite_at_last_edge) begin
        fail("clk_lite_out does not rise on every second clk edge");
      end
    end
    lite_at_last_edge = lite_now;
  end

  always @(posedge sample_strobe) begin
    cycle++;
    both_reset_sampled = !rst_n && !lite_rst_n;
    test_mode_sampled  = test_mode;
    lite_edge_next     = !lite_at_last_edge && !both_reset_sampled && (edges_after_both >= 3);

    // Status events seen at the ports
    if (u_pixel.frames_done != seen_frames_done) begin
      if (lite_rst_n) begin
        model_status[0]   = 1'b1;
        model_frame_count = model_frame_count + (u_pixel.frames_done - seen_frames_done);
      end
      seen_frames_done = u_pixel.frames_done;
    end
    if (u_store.error_events != seen_error_events) begin
      model_status[1]   = 1'b1;
      seen_error_events = u_store.error_events;
    end

    // irq follows the status within a few cycles
    if (checks_on && rst_n && lite_rst_n) begin
      if (irq != (model_irq_enable && model_status != 0))
        irq_mismatch++;
      else
        irq_mismatch = 0;
      if (irq_mismatch == IRQ_LATENCY)
        fail($sformatf("irq is %0d for %0d cycles with IRQ_ENABLE %0d and IRQ_STATUS %02b",
                       irq, IRQ_LATENCY, model_irq_enable, model_status));
    end else begin
      irq_mismatch = 0;
    end

    // End the run shortly after the first failure
    if (all_errors() != 0 && !failing && !keep_going) begin
      failing        = 1'b1;
      failing_cycles = 0;
    end
    if (failing) begin
      failing_cycles++;
      if (failing_cycles == 400)
        finish_run();
    end
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, cycle));
      finish_run();
    end
  end

  function automatic void finish_run();
    int total;

    total = all_errors();
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: test %s, %0d errors", test, total);
    end
    $finish;
  endfunction

  // ==========================================================================
  // Test cases from tests/cases
  // ==========================================================================
  localparam int CASES = 4;

  string        case_name     [0:CASES-1];
  int           case_writes   [0:CASES-1];
  logic [7:0]   case_address  [0:CASES-1][0:31];
  logic [31:0]  case_value    [0:CASES-1][0:31];
  logic [95:0]  case_pose     [0:CASES-1];
  logic [31:0]  case_summary  [0:CASES-1][0:3];
  longint       case_base     [0:CASES-1];
  longint       case_pitch    [0:CASES-1];

  logic [39:0]  regs_file     [0:31];
  logic [95:0]  pose_file     [0:0];
  logic [31:0]  summary_file  [0:3];

  task automatic load_case(int index, string name);
    int count;

    for (int i = 0; i < 32; i++)
      regs_file[i] = 40'h00_0000_0000;
    pose_file[0] = 96'hDEAD_BEEF_DEAD_BEEF_DEAD_BEEF;
    for (int i = 0; i < 4; i++)
      summary_file[i] = 32'hDEAD_BEEF;
    $readmemh({"tests/cases/", name, ".regs.hex"}, regs_file);
    $readmemh({"tests/cases/", name, ".pose.hex"}, pose_file);
    $readmemh({"tests/cases/", name, ".summary.hex"}, summary_file);

    count = 0;
    while (count < 32 && regs_file[count] != 40'hFF_FFFF_FFFF)
      count++;
    if (count == 0 || count == 32)
      fail($sformatf("case %s: register file missing or not ended", name));
    if (pose_file[0] == 96'hDEAD_BEEF_DEAD_BEEF_DEAD_BEEF || summary_file[3] == 32'hDEAD_BEEF)
      fail($sformatf("case %s: pose or summary file missing", name));

    case_name[index]   = name;
    case_writes[index] = count;
    case_pose[index]   = pose_file[0];
    case_base[index]   = 0;
    case_pitch[index]  = 64'h2000;
    for (int i = 0; i < count; i++) begin
      case_address[index][i] = regs_file[i][39:32];
      case_value[index][i]   = regs_file[i][31:0];
      if (regs_file[i][39:32] == TERRAIN_BASE)
        case_base[index] = longint'(regs_file[i][31:4]) << 4;
      if (regs_file[i][39:32] == TERRAIN_PITCH)
        case_pitch[index] = longint'(regs_file[i][15:4]) << 4;
    end
    if (count != 0 && case_address[index][count - 1] != CTRL)
      fail($sformatf("case %s: CTRL is not the last register write", name));
    for (int i = 0; i < 4; i++)
      case_summary[index][i] = summary_file[i];
    $display("case %s: %0d steps, %0d spans, longest ray %0d steps, model march cycles %0d",
             name, summary_file[0], summary_file[1], summary_file[2], summary_file[3]);
  endtask

  // ==========================================================================
  // Sequence helpers, all acting at control points
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(posedge control_strobe);
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data, logic [1:0] expected = OKAY,
                           logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit         completed;

    u_lite.write(address, data, strobe, response, completed);
    if (!completed)
      fail($sformatf("write of %h to %h not completed", data, address));
    else if (response != expected)
      fail($sformatf("write of %h to %h answered %02b, expected %02b", data, address, response, expected));
    if (completed && response == OKAY)
      note_write(address, data, strobe);
  endtask

  function automatic void note_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    if (address == CTRL && strobe[0])
      model_irq_enable = data[1];
    if (address == IRQ_STATUS && strobe[0])
      model_status = model_status & ~data[1:0];
  endfunction

  task automatic reg_read(logic [7:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit         completed;

    u_lite.read(address, data, response, completed);
    if (!completed)
      fail($sformatf("read of %h not completed", address));
    else if (response != expected)
      fail($sformatf("read of %h answered %02b, expected %02b", address, response, expected));
  endtask

  task automatic reg_check(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;

    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
  endtask

  // Registers of a case, CTRL last with IRQ_ENABLE added
  task automatic program_case(int index, bit skip_ctrl = 1'b0);
    for (int i = 0; i < case_writes[index]; i++) begin
      if (case_address[index][i] == CTRL) begin
        if (!skip_ctrl)
          reg_write(CTRL, case_value[index][i] | 32'h2);
      end else begin
        reg_write(case_address[index][i], case_value[index][i]);
      end
    end
  endtask

  task automatic expect_frame(int index, int phase);
    u_store.add_window(case_name[index], case_base[index], case_pitch[index]);
    u_pixel.expect_frame(case_name[index], phase);
  endtask

  task automatic offer_pose(int index);
    u_pose.send(case_pose[index]);
  endtask

  task automatic wait_frames(int count);
    while (u_pixel.frames_done < count)
      @(posedge control_strobe);
  endtask

  task automatic wait_beats(int count);
    while (u_pixel.beat_count < count)
      @(posedge control_strobe);
  endtask

  task automatic wait_pose_taken(int count);
    while (u_pose.accepted < count)
      @(posedge control_strobe);
  endtask

  // Both resets start and end at control points
  task automatic pulse_core_reset(int length);
    rst_n = 1'b0;
    u_pose.cancel();
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_lite_reset(int length);
    lite_rst_n = 1'b0;
    clear_lite_model();
    wait_cycles(length);
    lite_rst_n = 1'b1;
  endtask

  function automatic void clear_lite_model();
    model_status      = 2'b00;
    model_irq_enable  = 1'b0;
    model_frame_count = 0;
  endfunction

  // Release on a control point before a clk edge of the given clk_lite phase
  task automatic align_phase(int phase);
    wait_cycles(1);
    if (int'(lite_edge_next) != phase)
      wait_cycles(1);
  endtask

  // ==========================================================================
  // Frame-end checks
  // ==========================================================================
  longint frame_begin_cycle;
  int     frames_offered;

  function automatic int next_phase();
    frames_offered++;
    return (seed + frames_offered) % 2;
  endfunction

  task automatic check_frame(int index, bit axi_error, bit idle_after, output logic [31:0] steps,
                             output logic [31:0] cycles, input bit frame_done = 1'b1);
    longint span;

    wait_cycles(SETTLE);
    reg_check(FRAME_COUNT, model_frame_count, 32'hFFFF_FFFF, "FRAME_COUNT after a frame");
    reg_check(IRQ_STATUS, {30'd0, axi_error, frame_done}, 32'hFFFF_FFFF, "IRQ_STATUS after a frame");
    reg_read(STEP_COUNT, steps);
    if (steps != case_summary[index][0])
      fail($sformatf("case %s: STEP_COUNT %0d, expected %0d", case_name[index], steps, case_summary[index][0]));
    reg_read(MARCH_CYCLES, cycles);
    span = u_pixel.frame_done_cycle - frame_begin_cycle;
    if (longint'(cycles) * 4 < longint'(steps) || longint'(cycles) > span)
      fail($sformatf("case %s: MARCH_CYCLES %0d outside %0d to %0d", case_name[index], cycles,
                     (steps + 3) / 4, span));
    $display("case %s: STEP_COUNT %0d, MARCH_CYCLES %0d, model %0d", case_name[index], steps, cycles,
             case_summary[index][3]);
    if (idle_after) begin
      reg_check(STATUS, {4'd0, case_pose[index][95:84], 16'd0}, 32'hFFFF_FFFF, "STATUS when idle");
      if (u_pixel.frame_open())
        fail("a frame is still expected");
    end
    reg_write(IRQ_STATUS, 32'h3);
    reg_check(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after clearing");
  endtask

  task automatic finish_frame_checks(int index, bit axi_error, bit idle_after, bit frame_done = 1'b1);
    logic [31:0] steps;
    logic [31:0] cycles;

    check_frame(index, axi_error, idle_after, steps, cycles, frame_done);
    frame_begin_cycle = u_pixel.frame_done_cycle;
  endtask

  // No beat and no fetch for a while after the last frame
  task automatic check_quiet(int count);
    int bursts;

    u_pixel.quiet = 1'b1;
    bursts = u_store.bursts_taken;
    wait_cycles(count);
    if (u_store.bursts_taken != bursts)
      fail("terrain fetched after the last frame");
    u_pixel.quiet = 1'b0;
  endtask

  // Every register against its reset value
  task automatic check_reset_values(string what, bit core_values);
    for (int i = 0; i < REGISTERS; i++) begin
      if (core_values || !(i * 4 == STATUS || i * 4 == STEP_COUNT || i * 4 == MARCH_CYCLES))
        reg_check(8'(i * 4), RESET_VALUE[i], 32'hFFFF_FFFF, what);
    end
  endtask

  // ==========================================================================
  // Status events at their clear
  // ==========================================================================

  // Called at a control point, from the clk_lite phase of the edge just passed
  function automatic bit lite_edge_at(longint clk_edge);
    return (lite_rise_time == clk_rise_time) ^ (((clk_edge - cycle) & 1) != 0);
  endfunction

  function automatic string signed_text(int value);
    if (value > 0)
      return $sformatf("+%0d", value);
    return $sformatf("%0d", value);
  endfunction

  // The last beat is held and then taken at a clk edge of the given clk_lite
  // phase, so FRAME_DONE lands at a known clk_lite edge, the first one three
  // clk edges or more later. Offsets are counted in clk_lite edges from there.
  task automatic frame_done_at_clear(int offset, bit lite_at_last_beat);
    longint      last_edge;
    longint      landing;
    longint      clear_edge;
    logic [31:0] returned;
    logic [31:0] data;
    bit          kept;

    u_pixel.last_held = 1'b1;
    while (!(pix_tvalid && pix_tlast))
      @(posedge control_strobe);

    // Edges planned from the current phase
    last_edge = cycle + 4;
    if (lite_edge_at(last_edge) != lite_at_last_beat)
      last_edge++;
    landing    = lite_edge_at(last_edge + 3) ? last_edge + 3 : last_edge + 4;
    clear_edge = landing + 2 * offset;
    while (cycle < last_edge || cycle < clear_edge) begin
      if (cycle == last_edge - 1)
        u_pixel.last_held = 1'b0;
      if (cycle == clear_edge - 1)
        u_lite.post_read_write(IRQ_STATUS, 32'h0000_0001, 4'b0001);
      @(posedge control_strobe);
    end
    while (!u_lite.read_complete || !u_lite.write_complete)
      @(posedge control_strobe);

    kept     = (offset <= 0);
    returned = u_lite.read_result;
    if (u_pixel.frame_done_cycle != last_edge)
      fail($sformatf("last beat taken at clk edge %0d, expected %0d", u_pixel.frame_done_cycle, last_edge));
    if (u_lite.read_taken_cycle != clear_edge || u_lite.write_taken_cycle != clear_edge)
      fail($sformatf("read and clear of IRQ_STATUS taken at clk edges %0d and %0d, expected both at %0d",
                     u_lite.read_taken_cycle, u_lite.write_taken_cycle, clear_edge));
    if (u_lite.read_response != OKAY || u_lite.write_response != OKAY)
      fail($sformatf("read and clear of IRQ_STATUS answered %02b and %02b, expected OKAY",
                     u_lite.read_response, u_lite.write_response));
    if (returned[0] != !kept)
      fail($sformatf("IRQ_STATUS read with its clear at clk_lite edge %s from FRAME_DONE returns %h, expected FRAME_DONE %0d",
                     signed_text(offset), returned, !kept));
    model_status[0] = kept;

    // The bit some time after the clear
    wait_cycles(SETTLE);
    reg_read(IRQ_STATUS, data);
    if (data[0] != kept)
      fail($sformatf("FRAME_DONE reads %0d after a clear at clk_lite edge %s from the event, expected %0d",
                     data[0], signed_text(offset), kept));
    if (kept && model_irq_enable && !irq)
      fail("irq low with FRAME_DONE and IRQ_ENABLE set");
    reg_check(FRAME_COUNT, model_frame_count, 32'hFFFF_FFFF, "FRAME_COUNT after a clear of FRAME_DONE");
    $display("FRAME_DONE: last beat at clk edge %0d, clear at clk_lite edge %s, read %h, then %h",
             last_edge, signed_text(offset), returned, data);
  endtask

  // The design takes an R beat when it can, so the offset of each trial is
  // found afterwards from the edge that took the SLVERR beat. AXI_ERROR lands
  // at the first clk_lite edge after it.
  task automatic axi_error_at_clear();
    bit reached [-2:4];

    foreach (reached[i])
      reached[i] = 1'b0;
    u_store.paused = 1'b1;
    while (u_store.bursts_open() == 0)
      @(posedge control_strobe);

    for (int delay = 0; delay < 8; delay++) begin
      int          events;
      longint      landing;
      longint      clear_edge;
      int          offset;
      logic [31:0] returned;
      logic [31:0] data;
      bit          kept;

      // One SLVERR beat, the read and clear delay clk later
      events = u_store.error_events;
      u_store.slverr_next = 1'b1;
      u_store.paused      = 1'b0;
      for (int step = 0; step < 8; step++) begin
        if (step == 1)
          u_store.paused = 1'b1;
        if (step == delay)
          u_lite.post_read_write(IRQ_STATUS, 32'h0000_0003, 4'hF);
        wait_cycles(1);
      end
      while (!u_lite.read_complete || !u_lite.write_complete || u_store.error_events == events)
        @(posedge control_strobe);

      landing    = lite_edge_at(u_store.error_cycle + 1) ? u_store.error_cycle + 1 : u_store.error_cycle + 2;
      clear_edge = u_lite.read_taken_cycle;
      offset     = int'(clear_edge - landing) / 2;
      kept       = (offset <= 0);
      returned   = u_lite.read_result;
      if (u_lite.write_taken_cycle != clear_edge)
        fail($sformatf("read and clear of IRQ_STATUS taken at clk edges %0d and %0d, expected one edge",
                       clear_edge, u_lite.write_taken_cycle));
      if (u_lite.read_response != OKAY || u_lite.write_response != OKAY)
        fail($sformatf("read and clear of IRQ_STATUS answered %02b and %02b, expected OKAY",
                       u_lite.read_response, u_lite.write_response));
      if (returned[1] != !kept)
        fail($sformatf("IRQ_STATUS read with its clear at clk_lite edge %s from AXI_ERROR returns %h, expected AXI_ERROR %0d",
                       signed_text(offset), returned, !kept));
      model_status = {kept, 1'b0};

      wait_cycles(SETTLE);
      reg_read(IRQ_STATUS, data);
      if (data[1] != kept)
        fail($sformatf("AXI_ERROR reads %0d after a clear at clk_lite edge %s from the event, expected %0d",
                       data[1], signed_text(offset), kept));
      $display("AXI_ERROR: beat at clk edge %0d, clear at clk_lite edge %s, read %h, then %h",
               u_store.error_cycle, signed_text(offset), returned, data);
      if (kept)
        reg_write(IRQ_STATUS, 32'h0000_0002);
      if (offset >= -2 && offset <= 4)
        reached[offset] = 1'b1;
    end

    if (!reached[-1] || !reached[0] || !reached[1])
      fail($sformatf("clears of AXI_ERROR at offsets -1, 0 and +1 reached as %0d%0d%0d, expected 111",
                     reached[-1], reached[0], reached[1]));
    u_store.paused = 1'b0;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  initial begin
    rst_n              = 1'b1;
    lite_rst_n         = 1'b1;
    checks_on          = 1'b0;
    lite_edge_next     = 1'b0;
    errors             = 0;
    cycle              = 0;
    seed               = 1;
    failing            = 1'b0;
    failing_cycles     = 0;
    irq_mismatch       = 0;
    model_status       = 2'b00;
    model_irq_enable   = 1'b0;
    model_frame_count  = 0;
    seen_frames_done   = 0;
    seen_error_events  = 0;
    clk_rise_time      = -1.0;
    lite_rise_time     = -2.0;
    lite_at_last_edge  = 1'b0;
    both_reset_at_edge = 1'b1;
    edges_after_both   = 0;
    both_reset_sampled = 1'b1;
    test_mode_at_edge  = 1'b0;
    test_mode_sampled  = 1'b0;
    scan_enable        = 1'b0;
    test_mode          = 1'b0;
    scan_data          = '0;
    frame_begin_cycle  = 0;
    frames_offered     = 0;
    watchdog_cycles    = 2_000_000;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    void'($value$plusargs("seed=%d", seed));

    // +keep_going runs to the end after a failure, for diagnosis
    keep_going = $test$plusargs("keep_going");
    void'($urandom(seed));
    $display("test %s, seed %0d", test, seed);

    // lite_rst_n falls first and rst_n four cycles later. A simulated
    // asynchronous reset acts only on an edge of its own or of its clock, and
    // clk_lite stops while both resets are asserted, so the register port
    // needs clk_lite edges under lite_rst_n alone to leave a random start.
    #(1ps);
    lite_rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b0;
    wait_cycles(2);
    checks_on = 1'b1;

    case (test)
      "workload":     test_workload();
      "frames":       test_frames();
      "axi_error":    test_axi_error();
      "boundary_4k":  test_boundary_4k();
      "short_rays":   test_short_rays();
      "lite_domain":  test_lite_domain();
      "resets":       test_resets();
      "south_edge":   test_south_edge();
      "wall_reach":   test_wall_reach();
      "reset_bypass": test_reset_bypass();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  // Both resets from power-up, longer than the minimum
  task automatic power_up();
    wait_cycles(10);
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;
    wait_cycles(8);
  endtask

  // Full-length rays with pix_tready always high
  task automatic test_workload();
    logic [31:0] steps;
    logic [31:0] cycles;
    longint      figure;

    watchdog_cycles = 800_000;
    power_up();
    load_case(0, "workload");
    program_case(0);
    expect_frame(0, next_phase());
    frame_begin_cycle = cycle;
    offer_pose(0);
    wait_frames(1);
    check_frame(0, 1'b0, 1'b1, steps, cycles);
    figure = (cycles == 0) ? 0 : (1000 * longint'(steps)) / longint'(cycles);
    $display("FIGURE steps_per_kcycle %0d", figure);
    if (figure < 3950)
      fail($sformatf("%0d steps per 1,000 cycles is below 3,950", figure));
  endtask

  // A pose held during a frame, pix_tready backpressure, one early RLAST
  task automatic test_frames();
    watchdog_cycles = 900_000;
    u_pixel.stall_percent = 3;
    u_lite.random_ready   = 1'b1;
    power_up();
    load_case(0, "terrain_a");
    load_case(1, "pose_two");
    if (case_writes[0] != case_writes[1] || case_base[0] != case_base[1] || case_pitch[0] != case_pitch[1])
      fail("case pose_two does not share the registers of terrain_a");

    program_case(0);
    expect_frame(0, next_phase());
    frame_begin_cycle = cycle;
    offer_pose(0);
    wait_beats(2000);

    // Pose two waits for frame 1 to end
    expect_frame(1, next_phase());
    offer_pose(1);
    wait_pose_taken(2);
    if (u_pixel.frames_done != 0)
      fail("pose two taken only after frame 1");
    wait_cycles(4);
    reg_check(STATUS, 32'h0000_0003, 32'h0000_0007, "STATUS with a pose held during a frame");
    u_store.rlast_fault       = 1;
    u_store.rlast_fault_after = u_store.bursts_taken + 20;
    while (u_pixel.frames_done < 1) begin
      if (pose_ready)
        fail("pose_ready high while a pose is held");
      @(posedge control_strobe);
    end
    finish_frame_checks(0, 1'b0, 1'b0);
    wait_frames(2);
    finish_frame_checks(1, 1'b1, 1'b1);
    check_quiet(2000);
  endtask

  // Step limits of 1 and 2, the second frame by CMD.REPEAT, then rst_n alone
  // and a repeat of the last pose, with FRAME_DONE cleared as it lands
  task automatic test_short_rays();
    logic [31:0] base;
    longint      released;

    watchdog_cycles = 1_200_000;
    power_up();
    load_case(0, "step_one");
    load_case(1, "step_two");
    if (case_pose[0] != case_pose[1] || case_base[0] != case_base[1] || case_pitch[0] != case_pitch[1])
      fail("case step_two does not share the pose and window of step_one, so a repeat cannot render it");

    program_case(0);
    expect_frame(0, -1);
    frame_begin_cycle = cycle;
    offer_pose(0);

    // Registers for frame 2 written during frame 1, the repeat written twice
    wait_beats(1000);
    program_case(1);
    expect_frame(1, -1);
    reg_write(CMD, 32'h1);
    reg_check(STATUS, 32'h0000_0005, 32'h0000_0007, "STATUS with a repeat held");
    reg_write(CMD, 32'h1);
    frame_done_at_clear(0, seed % 2);
    finish_frame_checks(0, 1'b0, 1'b0);

    // One missing RLAST in frame 2
    u_store.rlast_fault       = 2;
    u_store.rlast_fault_after = u_store.bursts_taken + 33;
    wait_beats(3000);
    reg_check(STATUS, 32'h0000_0001, 32'h0000_0007, "STATUS once the repeat is taken");
    frame_done_at_clear(-1, (seed + 1) % 2);
    finish_frame_checks(1, 1'b1, 1'b1);
    check_quiet(3000);

    // rst_n alone with a register read in flight
    reg_read(TERRAIN_BASE, base);
    u_lite.post_read(TERRAIN_BASE);
    wait_cycles(1);
    pulse_core_reset(4);
    released = cycle;
    while (!u_lite.read_complete)
      @(posedge control_strobe);
    if (u_lite.read_response != OKAY || u_lite.read_result != base)
      fail("register read across rst_n did not complete");
    reg_check(STATUS, {4'd0, case_pose[1][95:84], 16'd0}, 32'hFFFF_FFFF, "STATUS after rst_n");

    // The last pose again, by a repeat 20 cycles after the release
    expect_frame(1, -1);
    while (cycle < released + 20)
      @(posedge control_strobe);
    frame_begin_cycle = cycle;
    reg_write(CMD, 32'h1);
    reg_check(STEP_COUNT, 32'h0, 32'hFFFF_FFFF, "STEP_COUNT after rst_n");
    reg_check(MARCH_CYCLES, 32'h0, 32'hFFFF_FFFF, "MARCH_CYCLES after rst_n");
    reg_check(FRAME_COUNT, 32'd2, 32'hFFFF_FFFF, "FRAME_COUNT after rst_n");
    reg_check(CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL after rst_n");
    reg_check(STATUS, {4'd0, case_pose[1][95:84], 16'd1}, 32'h0FFF_0007, "STATUS in a repeat after rst_n");
    frame_done_at_clear(1, seed % 2);
    finish_frame_checks(1, 1'b0, 1'b1, 1'b0);
    check_quiet(1000);

    // Both resets at the minimum length clear the last pose
    rst_n      = 1'b0;
    lite_rst_n = 1'b0;
    u_pose.cancel();
    clear_lite_model();
    wait_cycles(8);
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;
    reg_check(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after both resets");
  endtask

  // Error responses at their clear, then on random read beats with random
  // latency
  task automatic test_axi_error();
    watchdog_cycles = 450_000;
    power_up();
    load_case(0, "terrain_c");
    program_case(0);
    expect_frame(0, -1);
    frame_begin_cycle = cycle;
    u_store.paused = 1'b1;
    offer_pose(0);
    axi_error_at_clear();

    u_store.random_timing  = 1'b1;
    u_store.slverr_left    = 6;
    u_store.slverr_percent = 3;
    frame_done_at_clear(0, seed % 2);
    if (u_store.slverr_left == 6)
      fail("no random error response was given");
    wait_cycles(SETTLE);

    // AXI_ERROR and FRAME_DONE cleared one at a time
    reg_check(IRQ_STATUS, 32'h3, 32'hFFFF_FFFF, "IRQ_STATUS after error responses");
    reg_write(IRQ_STATUS, 32'h2);
    reg_check(IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "IRQ_STATUS after clearing AXI_ERROR");
    finish_frame_checks(0, 1'b0, 1'b1);
  endtask

  // Window rows across a 4 KB boundary, then eyes at the window's corner
  task automatic test_boundary_4k();
    watchdog_cycles = 900_000;
    u_store.random_timing = 1'b1;
    u_lite.random_ready   = 1'b1;
    power_up();
    load_case(0, "boundary_4k");
    program_case(0);
    expect_frame(0, next_phase());
    frame_begin_cycle = cycle;
    offer_pose(0);
    wait_frames(1);
    finish_frame_checks(0, 1'b0, 1'b1);

    // Corner window: the left eye's rays start outside and end after one
    // step, and the right eye's first steps read word 0 of every bank
    load_case(1, "window_corner");
    program_case(1);
    expect_frame(1, next_phase());
    offer_pose(1);
    wait_frames(2);
    finish_frame_checks(1, 1'b0, 1'b1);
  endtask

  // Register block, then the longest last column with lite_rst_n in mid-frame
  task automatic test_lite_domain();
    logic [31:0] steps;

    watchdog_cycles = 450_000;
    u_lite.random_ready = 1'b1;
    power_up();
    check_reset_values("reset value", 1'b1);
    register_access();

    load_case(0, "last_longest");
    program_case(0);
    expect_frame(0, next_phase());
    frame_begin_cycle = cycle;
    offer_pose(0);

    // lite_rst_n alone in mid-frame
    wait_beats(100000);
    reg_read(STEP_COUNT, steps);
    align_phase(seed % 2);
    pulse_lite_reset(8);
    wait_cycles(8);
    check_reset_values("reset value after lite_rst_n in a frame", 1'b0);
    reg_check(STEP_COUNT, steps, 32'hFFFF_FFFF, "STEP_COUNT after lite_rst_n");
    reg_check(STATUS, 32'h0000_0001, 32'h0000_0007, "STATUS after lite_rst_n in a frame");

    // Nothing follows pix_tlast, and no frame starts without a pose
    wait_frames(1);
    u_pixel.quiet = 1'b1;
    finish_frame_checks(0, 1'b0, 1'b1);
    check_quiet(4000);
    program_case(0);
    check_quiet(1000);
    reg_check(FRAME_COUNT, 32'd1, 32'hFFFF_FFFF, "FRAME_COUNT counted from lite_rst_n");
  endtask

  // Access, responses and strobes of every register
  task automatic register_access();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] pattern;

    // Writable bits of every register
    for (int i = 0; i < REGISTERS; i++) begin
      logic [7:0] address;
      address = 8'(i * 4);
      if (address == CMD || address == IRQ_STATUS)
        continue;
      if (READ_ONLY[i]) begin
        reg_write(address, 32'hFFFF_FFFF, SLVERR);
        reg_check(address, RESET_VALUE[i], 32'hFFFF_FFFF, "read-only register after a write");
      end else begin
        pattern = (address == CTRL) ? 32'h0000_0002 : 32'hFFFF_FFFF;
        reg_write(address, pattern);
        reg_check(address, pattern & WRITABLE[i], 32'hFFFF_FFFF, "all ones written");
        pattern = (address == CTRL) ? 32'h0000_0000 : 32'h5A5A_A5A5 ^ (32'h0101_0101 * i);
        reg_write(address, pattern);
        reg_check(address, pattern & WRITABLE[i], 32'hFFFF_FFFF, "pattern written");
        reg_write(address, RESET_VALUE[i]);
      end
    end

    // CMD reads 0, IRQ_STATUS ignores a clear of nothing
    reg_check(CMD, 32'h0, 32'hFFFF_FFFF, "CMD read");
    reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
    reg_check(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS with nothing set");

    // Unmapped and misaligned addresses
    reg_read(8'h48, data, SLVERR);
    if (data != 0)
      fail($sformatf("unmapped address 48 reads %h", data));
    reg_read(8'hFC, data, SLVERR);
    if (data != 0)
      fail($sformatf("unmapped address FC reads %h", data));
    reg_read(8'h29, data, SLVERR);
    if (data != 0)
      fail($sformatf("misaligned address 29 reads %h", data));
    reg_write(8'h48, 32'hFFFF_FFFF, SLVERR);
    reg_write(8'h2A, 32'h0000_1234, SLVERR);
    reg_check(FOCAL, RESET_VALUE[FOCAL / 4], 32'hFFFF_FFFF, "FOCAL after a misaligned write");

    // Byte strobes
    reg_write(SHADE, 32'hA1B2_C3D4, OKAY, 4'b0101);
    reg_check(SHADE, (RESET_VALUE[SHADE / 4] & 32'hFF00_FF00) | 32'h00B2_00D4, 32'hFFFF_FFFF,
              "SHADE after a write with two strobes");
    reg_write(SHADE, RESET_VALUE[SHADE / 4]);

    // A read and a write of one address at one clk_lite edge
    reg_read(FOCAL, old_value);
    align_phase(seed % 2);
    u_lite.post_write(FOCAL, 32'h0000_0321, 4'hF);
    u_lite.post_read(FOCAL);
    while (!u_lite.write_complete || !u_lite.read_complete)
      @(posedge control_strobe);
    if (u_lite.read_taken_edge <= u_lite.write_taken_edge) begin
      if (u_lite.read_result != old_value)
        fail($sformatf("read taken with a write to one address returns %h, not the old %h",
                       u_lite.read_result, old_value));
    end else if (u_lite.read_result != 32'h0000_0321) begin
      fail($sformatf("read taken after a write returns %h", u_lite.read_result));
    end
    if (u_lite.read_taken_edge != u_lite.write_taken_edge)
      $display("note: the read and the write were taken at clk_lite edges %0d and %0d",
               u_lite.read_taken_edge, u_lite.write_taken_edge);
    reg_write(FOCAL, old_value);
    check_reset_values("reset value restored", 1'b1);
  endtask

  // Resets alone and together, at their minimum lengths and in both phases
  task automatic test_resets();
    int delay;
    int taken;

    watchdog_cycles = 500_000;
    u_lite.random_ready = 1'b1;

    // Both resets at the minimum length from the start, a pose and a read
    // offered in the first cycle after
    wait_cycles(6);
    load_case(0, "terrain_b");
    u_pose.send(case_pose[0]);
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;
    u_lite.post_read(ID);
    while (!u_lite.read_complete)
      @(posedge control_strobe);
    if (u_lite.read_result != RESET_VALUE[0] || u_lite.read_response != OKAY)
      fail("first register read after both resets");
    wait_pose_taken(1);
    reg_check(STATUS, 32'h0000_0002, 32'h0000_0007, "STATUS with a pose held and ENABLE clear");
    check_reset_values("reset value after both resets", 1'b0);

    // lite_rst_n alone with a write in flight, released in each phase
    for (int phase = 0; phase < 2; phase++) begin
      align_phase(phase);
      u_lite.post_write(FOCAL, 32'h0000_0555, 4'hF);
      wait_cycles(2);
      lite_rst_n = 1'b0;
      clear_lite_model();
      wait_cycles(8);
      lite_rst_n = 1'b1;
      u_lite.post_read(FOCAL);
      while (!u_lite.read_complete)
        @(posedge control_strobe);
      if (u_lite.read_result != RESET_VALUE[FOCAL / 4] || u_lite.read_response != OKAY)
        fail($sformatf("FOCAL reads %h in the first access after lite_rst_n", u_lite.read_result));
    end

    // rst_n alone with register traffic, released in each phase
    program_case(0, 1'b1);
    for (int phase = 0; phase < 2; phase++) begin
      align_phase(phase);
      u_lite.post_read(TERRAIN_PITCH);
      wait_cycles(2);
      rst_n = 1'b0;
      u_pose.cancel();
      wait_cycles(4);
      rst_n = 1'b1;
      u_lite.post_write(CTRL, 32'h0000_0000, 4'hF);
      while (!u_lite.read_complete || !u_lite.write_complete)
        @(posedge control_strobe);
      if (u_lite.read_result != case_pitch[0] || u_lite.read_response != OKAY)
        fail("register read across rst_n did not complete");
    end
    wait_cycles(8);
    reg_check(STATUS, 32'h0, 32'h0000_0007, "STATUS after rst_n dropped the held pose");

    // rst_n during the terrain fetch, then during the pixel output
    reg_write(CTRL, 32'h3);
    for (int attempt = 0; attempt < 2; attempt++) begin
      expect_frame(0, -1);
      offer_pose(0);
      if (attempt == 0) begin
        while (u_store.beats_served < 100 + 40 * (seed % 8))
          @(posedge control_strobe);
      end else begin
        wait_beats(20000 + 1000 * (seed % 8));
      end
      rst_n = 1'b0;
      u_pose.cancel();
      u_store.flush();
      u_pixel.flush();
      wait_cycles(4);
      rst_n = 1'b1;
    end

    // A pose in the first cycle after rst_n, lite_rst_n at frame start
    expect_frame(0, next_phase());
    offer_pose(0);
    frame_begin_cycle = cycle;
    wait_pose_taken(u_pose.accepted + 1);
    delay = $urandom_range(5);
    wait_cycles(delay);
    pulse_lite_reset(8);
    wait_cycles(4);
    program_case(0);
    wait_frames(1);
    finish_frame_checks(0, 1'b0, 1'b1);

    // Shift mode under both resets, where clk_lite_out follows clk
    rst_n      = 1'b0;
    lite_rst_n = 1'b0;
    clear_lite_model();
    wait_cycles(2);
    test_mode   = 1'b1;
    scan_enable = 1'b1;
    repeat (16) begin
      scan_data = 20'($urandom);
      wait_cycles(1);
    end

    // rst_n alone released with test_mode high. The core reset then follows
    // the pin past its synchronizer, so pose_ready rises at the first clk
    // edge and a pose offered at the release is taken at the second.
    scan_enable = 1'b0;
    scan_data   = '0;
    wait_cycles(1);
    taken = u_pose.accepted;
    u_pose.send(case_pose[0]);
    rst_n = 1'b1;
    wait_cycles(1);
    if (!pose_ready)
      fail("pose_ready low after the first clk edge of a release with test_mode high");
    wait_cycles(1);
    if (u_pose.accepted != taken + 1)
      fail("pose not taken at the second clk edge of a release with test_mode high");
    rst_n = 1'b0;
    u_pose.cancel();
    wait_cycles(4);
    test_mode = 1'b0;
    wait_cycles(8);
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;
    wait_cycles(8);
    reg_check(ID, RESET_VALUE[0], 32'hFFFF_FFFF, "ID after shift mode");

    // Both resets together at the minimum length
    rst_n      = 1'b0;
    lite_rst_n = 1'b0;
    clear_lite_model();
    wait_cycles(8);
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;
    u_lite.post_read(STATUS);
    while (!u_lite.read_complete)
      @(posedge control_strobe);
    if (u_lite.read_result != 0 || u_lite.read_response != OKAY)
      fail("STATUS in the first access after both resets");
    check_reset_values("reset value after both resets", 1'b1);
    check_quiet(1000);
  endtask

  // rst_n alone with the pixel chain backed up, eyes at the south edge, then
  // at the south-west corner below the window's peak
  task automatic test_south_edge();
    watchdog_cycles = 900_000;
    power_up();
    load_case(0, "south_edge");
    program_case(0);

    // pix_tready low until the record queue, the chain and the loops stall
    u_pixel.held = 1'b1;
    expect_frame(0, -1);
    offer_pose(0);
    while (!pix_tvalid)
      @(posedge control_strobe);
    wait_cycles(2000);
    rst_n = 1'b0;
    u_pose.cancel();
    u_store.flush();
    u_pixel.flush();
    wait_cycles(4);
    rst_n = 1'b1;
    u_pixel.held = 1'b0;

    // A pose in the first cycle after rst_n
    expect_frame(0, next_phase());
    offer_pose(0);
    frame_begin_cycle = cycle;
    wait_frames(1);
    finish_frame_checks(0, 1'b0, 1'b1);

    // Long steps in blocks (1, 0) and (1, 1) under the peak of block (7, 7)
    load_case(1, "corner_peak");
    program_case(1);
    expect_frame(1, next_phase());
    offer_pose(1);
    wait_frames(2);
    finish_frame_checks(1, 1'b0, 1'b1);
  endtask

  // Long steps past the block maximum across walls of tall posts, in
  // directions of up to 1.06 and then 2 posts per post of depth
  task automatic test_wall_reach();
    watchdog_cycles = 800_000;
    power_up();
    load_case(0, "wall_reach");
    program_case(0);
    expect_frame(0, next_phase());
    frame_begin_cycle = cycle;
    offer_pose(0);
    wait_frames(1);
    finish_frame_checks(0, 1'b0, 1'b1);

    load_case(1, "wall_wide");
    program_case(1);
    expect_frame(1, next_phase());
    offer_pose(1);
    wait_frames(2);
    finish_frame_checks(1, 1'b0, 1'b1);
  endtask

  // A held pose, a frame of one-step rays and rst_n alone, all with test_mode
  // high and scan_en low, where every internal reset follows its pin
  task automatic test_reset_bypass();
    logic [31:0] steps;
    logic [31:0] cycles;
    logic [31:0] status_idle;
    longint      span;

    watchdog_cycles = 600_000;
    test_mode = 1'b1;
    power_up();
    load_case(0, "step_one");
    status_idle = {4'd0, case_pose[0][95:84], 16'd0};

    // A pose held with ENABLE clear, then dropped by rst_n alone
    program_case(0, 1'b1);
    offer_pose(0);
    wait_pose_taken(1);
    wait_cycles(1);
    if (pose_ready)
      fail("pose_ready high with a pose held and test_mode high");
    reg_check(STATUS, 32'h0000_0002, 32'hFFFF_FFFF, "STATUS with a pose held and test_mode high");
    pulse_core_reset(4);
    reg_check(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after rst_n dropped the held pose with test_mode high");

    // A frame of one-step rays
    expect_frame(0, -1);
    frame_begin_cycle = cycle;
    reg_write(CTRL, 32'h3);
    offer_pose(0);
    wait_beats(1000);
    reg_check(STATUS, status_idle | 32'h1, 32'hFFFF_FFFF, "STATUS in a frame with test_mode high");
    wait_frames(1);
    wait_cycles(SETTLE);

    // FRAME_COUNT is left out: clk_lite follows clk here, so the register
    // domain samples the two-cycle frame-done event twice.
    reg_check(IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "IRQ_STATUS after a frame with test_mode high");
    if (!irq)
      fail("irq low after a frame with test_mode high");
    reg_read(STEP_COUNT, steps);
    if (steps != case_summary[0][0])
      fail($sformatf("STEP_COUNT %0d after a frame with test_mode high, expected %0d", steps, case_summary[0][0]));
    reg_read(MARCH_CYCLES, cycles);
    span = u_pixel.frame_done_cycle - frame_begin_cycle;
    if (longint'(cycles) * 4 < longint'(steps) || longint'(cycles) > span)
      fail($sformatf("MARCH_CYCLES %0d after a frame with test_mode high, outside %0d to %0d", cycles,
                     (steps + 3) / 4, span));
    reg_check(STATUS, status_idle, 32'hFFFF_FFFF, "STATUS after a frame with test_mode high");
    $display("test_mode high: STEP_COUNT %0d, MARCH_CYCLES %0d, model %0d", steps, cycles, case_summary[0][3]);

    // rst_n alone clears the counts, and the register domain keeps FRAME_DONE
    pulse_core_reset(4);
    reg_check(STEP_COUNT, 32'h0, 32'hFFFF_FFFF, "STEP_COUNT after rst_n with test_mode high");
    reg_check(MARCH_CYCLES, 32'h0, 32'hFFFF_FFFF, "MARCH_CYCLES after rst_n with test_mode high");
    reg_check(STATUS, status_idle, 32'hFFFF_FFFF, "STATUS after rst_n with test_mode high");
    reg_check(IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "IRQ_STATUS after rst_n with test_mode high");
    reg_write(IRQ_STATUS, 32'h1);
    reg_check(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after clearing with test_mode high");
    check_quiet(1000);
  endtask

endmodule
