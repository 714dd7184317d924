// ============================================================================
// registers_tb.sv             Register block, register clock and lite reset
// ============================================================================

module registers_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        lite_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        clk_lite;
  logic        lite_edge;
  logic        core_rst_n;
  logic        lite_ready;
  logic        registers_rst_n;
  logic        port_rst_n;

  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        irq;

  logic        busy = 1'b0;
  logic        pose_held = 1'b0;
  logic        repeat_held = 1'b0;
  logic [11:0] pose_id = '0;
  logic [31:0] step_count = '0;
  logic [31:0] march_cycles = '0;
  logic        frame_done = 1'b0;
  logic        axi_error = 1'b0;
  logic        ctrl_enable;
  logic        repeat_command;
  logic [27:0] terrain_base;
  logic [11:0] terrain_pitch;
  logic [15:0] focal;
  logic [15:0] inverse_focal;
  logic [15:0] pitch_gain;
  logic [15:0] column_step;
  logic [15:0] eye_offset;
  logic [3:0]  range_start_shift;
  logic [15:0] range_limit;
  logic [10:0] step_limit;
  logic [31:0] shade;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  int errors = 0;
  int lite_edges = 0;
  int repeat_cycles = 0;

  always #5 clk = ~clk;

  orkney_clocks u_clocks (
    .clk             (clk),
    .rst_n           (rst_n),
    .lite_rst_n      (lite_rst_n),
    .scan_en         (1'b0),
    .test_mode       (test_mode),
    .clk_lite        (clk_lite),
    .lite_edge       (lite_edge),
    .core_rst_n      (core_rst_n),
    .lite_ready      (lite_ready),
    .registers_rst_n (registers_rst_n),
    .port_rst_n      (port_rst_n)
  );

  orkney_registers u_registers (.*);

  always @(posedge clk_lite) begin
    lite_edges++;
  end

  always @(posedge clk) begin
    if (repeat_command) begin
      repeat_cycles++;
    end
  end

  // The bench's clk_lite copy must agree with the phase the core is told
  always @(posedge clk) begin
    #1;
    if (rst_n | lite_rst_n) begin
      if (clk_lite !== 1'b0 && lite_edge !== 1'b0 && lite_edge !== 1'b1) begin
        $display("ERROR lite_edge unknown");
        errors++;
      end
    end
  end

  // ==========================================================================
  // Master
  // ==========================================================================

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      $display("ERROR %s: seen %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes,
                       output logic [1:0] response);
    @(posedge clk_lite);
    #1;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = address;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = strobes;
    s_axil_bready  = 1'b1;
    fork
      begin
        do @(posedge clk_lite); while (!s_axil_awready);
        #1;
        s_axil_awvalid = 1'b0;
      end
      begin
        do @(posedge clk_lite); while (!s_axil_wready);
        #1;
        s_axil_wvalid = 1'b0;
      end
    join
    while (!s_axil_bvalid) @(posedge clk_lite);
    #1;
    if (!s_axil_bvalid) begin
      @(posedge clk_lite);
    end
    response = s_axil_bresp;
    @(posedge clk_lite);
    #1;
    s_axil_bready = 1'b0;
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge clk_lite);
    #1;
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = address;
    s_axil_rready  = 1'b1;
    do @(posedge clk_lite); while (!s_axil_arready);
    #1;
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid) begin
      @(posedge clk_lite);
      #1;
    end
    data     = s_axil_rdata;
    response = s_axil_rresp;
    @(posedge clk_lite);
    #1;
    s_axil_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] data, input logic [1:0] response);
    logic [31:0] seen_data;
    logic [1:0]  seen_response;
    read(address, seen_data, seen_response);
    check($sformatf("read %02h", address), {30'd0, seen_response, seen_data}, {30'd0, response, data});
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes,
                              input logic [1:0] response);
    logic [1:0] seen_response;
    write(address, data, strobes, seen_response);
    check($sformatf("write %02h response", address), 64'(seen_response), 64'(response));
  endtask

  // A core event held for two clk cycles, starting on either clk phase
  task automatic pulse_event(input bit error_event, input bit odd_phase);
    @(posedge clk_lite);
    if (odd_phase) begin
      @(posedge clk);
    end
    #1;
    if (error_event) begin
      axi_error = 1'b1;
    end else begin
      frame_done = 1'b1;
    end
    repeat (2) @(posedge clk);
    #1;
    axi_error  = 1'b0;
    frame_done = 1'b0;
  endtask

  // ==========================================================================
  // Reset values and map
  // ==========================================================================

  localparam int REGISTERS = 18;

  logic [7:0]  addresses [REGISTERS] = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h1C, 8'h20,
                                         8'h24, 8'h28, 8'h2C, 8'h30, 8'h34, 8'h38, 8'h3C, 8'h40, 8'h44};
  logic [31:0] resets    [REGISTERS] = '{32'h4F52_4B31, 0, 0, 0, 0, 0, 0, 0, 0, 32'h2000, 32'h0400, 32'h0400,
                                         0, 37, 0, 32'h05A0_0004, 1024, 32'h2000_0080};
  logic [31:0] masks     [REGISTERS] = '{0, 32'h3, 0, 0, 0, 0, 0, 0, 32'hFFFF_FFF0, 32'h0000_FFF0,
                                         32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF_000F,
                                         32'h7FF, 32'hFFFF_FFFF};

  task automatic check_reset_values();
    for (int i = 0; i < REGISTERS; i++) begin
      expect_read(addresses[i], resets[i], OKAY);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] value;
  logic [1:0]  response;
  int          edges;
  int          ready_cycle;
  int          clear_cycle;

  initial begin
    // Both resets at their minimum length
    repeat (8) @(posedge clk);
    #1;
    check("readies in reset", {61'd0, s_axil_awready, s_axil_wready, s_axil_arready}, 64'd0);
    check("clk_lite stopped", 64'(lite_edges), 64'd0);
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;

    // An access waits from the first cycle after release
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = 8'h24;
    s_axil_rready  = 1'b1;
    @(posedge clk);
    #1;
    check("first clk_lite edge follows the second clk edge", 64'(lite_edges), 64'd0);
    @(posedge clk);
    #1;
    check("clk_lite restarted", 64'(lite_edges), 64'd1);
    while (!s_axil_rvalid) @(posedge clk_lite);
    #1;
    check("read after reset", {30'd0, s_axil_rresp, s_axil_rdata}, 64'h2000);
    s_axil_arvalid = 1'b0;
    @(posedge clk_lite);
    #1;
    s_axil_rready = 1'b0;

    check_reset_values();
    expect_read(8'h48, 0, SLVERR);
    expect_read(8'hFC, 0, SLVERR);
    expect_read(8'h25, 0, SLVERR);
    expect_read(8'h02, 0, SLVERR);

    // Every writable register, all ones, then zeros, then single bytes
    for (int i = 0; i < REGISTERS; i++) begin
      if (masks[i] != 0) begin
        expect_write(addresses[i], 32'hFFFF_FFFF, 4'hF, OKAY);
        expect_read(addresses[i], masks[i], OKAY);
        expect_write(addresses[i], 32'h0, 4'hF, OKAY);
        expect_read(addresses[i], 32'h0, OKAY);
        for (int b = 0; b < 4; b++) begin
          expect_write(addresses[i], 32'hFFFF_FFFF, 4'(1 << b), OKAY);
          expect_read(addresses[i], masks[i] & (32'hFF << (8 * b)), OKAY);
          expect_write(addresses[i], 32'h0, 4'hF, OKAY);
        end
      end
    end
    check("ctrl_enable output", {63'd0, ctrl_enable}, 64'd0);

    // Field outputs
    expect_write(8'h20, 32'h1234_5678, 4'hF, OKAY);
    expect_write(8'h24, 32'h0000_ABCD, 4'hF, OKAY);
    expect_write(8'h3C, 32'h9876_0005, 4'hF, OKAY);
    expect_write(8'h04, 32'h1, 4'hF, OKAY);
    check("terrain_base", 64'(terrain_base), 64'h123_4567);
    check("terrain_pitch", 64'(terrain_pitch), 64'hABC);
    check("range", {32'd0, range_limit, 12'd0, range_start_shift}, 64'h9876_0005);
    check("ctrl_enable", {63'd0, ctrl_enable}, 64'd1);

    // Read-only, unmapped and misaligned writes
    expect_write(8'h00, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_write(8'h0C, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_write(8'h14, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_write(8'h18, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_write(8'h1C, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_write(8'h48, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_write(8'h21, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_read(8'h00, 32'h4F52_4B31, OKAY);
    expect_read(8'h20, 32'h1234_5670, OKAY);

    // Status inputs
    busy         = 1'b1;
    repeat_held  = 1'b1;
    pose_id      = 12'hABC;
    step_count   = 32'hDEAD_BEEF;
    march_cycles = 32'h0123_4567;
    expect_read(8'h0C, 32'h0ABC_0005, OKAY);
    expect_read(8'h18, 32'hDEAD_BEEF, OKAY);
    expect_read(8'h1C, 32'h0123_4567, OKAY);
    busy        = 1'b0;
    repeat_held = 1'b0;
    pose_held   = 1'b1;
    expect_read(8'h0C, 32'h0ABC_0002, OKAY);

    // CMD.REPEAT lasts one clk_lite cycle; CMD reads 0
    expect_write(8'h08, 32'h0000_0001, 4'hF, OKAY);
    repeat (4) @(posedge clk);
    check("repeat command length", 64'(repeat_cycles), 64'd2);
    expect_write(8'h08, 32'h0000_0001, 4'hE, OKAY);
    repeat (4) @(posedge clk);
    check("repeat needs its strobe", 64'(repeat_cycles), 64'd2);
    expect_read(8'h08, 0, OKAY);

    // Frame done and AXI error on both clk phases, each counted once
    for (int phase = 0; phase < 2; phase++) begin
      pulse_event(1'b0, phase[0]);
      repeat (3) @(posedge clk_lite);
    end
    expect_read(8'h14, 2, OKAY);
    expect_read(8'h10, 1, OKAY);
    check("irq disabled", {63'd0, irq}, 64'd0);
    expect_write(8'h04, 32'h3, 4'hF, OKAY);
    check("irq", {63'd0, irq}, 64'd1);
    pulse_event(1'b1, 1'b1);
    repeat (2) @(posedge clk_lite);
    expect_read(8'h10, 3, OKAY);
    expect_write(8'h10, 32'h1, 4'hF, OKAY);
    expect_read(8'h10, 2, OKAY);
    expect_write(8'h10, 32'h2, 4'hF, OKAY);
    expect_read(8'h10, 0, OKAY);
    #1;
    check("irq cleared", {63'd0, irq}, 64'd0);

    // An event in the cycle of its clear wins
    fork
      expect_write(8'h10, 32'h1, 4'hF, OKAY);
      begin
        // The write executes at the second clk_lite edge after both handshakes
        @(posedge clk_lite);
        @(posedge clk_lite);
        #1;
        frame_done = 1'b1;
        repeat (2) @(posedge clk);
        #1;
        frame_done = 1'b0;
      end
    join
    expect_read(8'h10, 1, OKAY);
    expect_write(8'h10, 32'h1, 4'hF, OKAY);

    // A read and a write to one address in one clk_lite cycle
    expect_write(8'h28, 32'h1111, 4'hF, OKAY);
    @(posedge clk_lite);
    #1;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = 8'h28;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = 32'h2222;
    s_axil_wstrb   = 4'hF;
    s_axil_bready  = 1'b1;
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = 8'h28;
    s_axil_rready  = 1'b1;
    @(posedge clk_lite);
    check("collision handshakes", {62'd0, s_axil_awready & s_axil_wready, s_axil_arready}, 64'd3);
    #1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_arvalid = 1'b0;
    @(posedge clk_lite);
    #1;
    check("collision read returns the old value", {32'd0, s_axil_rdata}, 64'h1111);
    repeat (3) @(posedge clk_lite);
    s_axil_rready = 1'b0;
    s_axil_bready = 1'b0;
    expect_read(8'h28, 32'h2222, OKAY);

    // Core reset alone keeps the registers and the register clock
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    edges = lite_edges;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    check("clk_lite runs in core reset", 64'(lite_edges - edges), 64'd2);
    expect_read(8'h28, 32'h2222, OKAY);

    // Register reset alone: handshake at once, copy stop, clear two cycles later
    @(posedge clk_lite);
    #1;
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = 8'h28;
    @(posedge clk);
    #2;
    lite_rst_n = 1'b0;
    #1;
    check("handshake cleared at once", {61'd0, s_axil_arready, s_axil_rvalid, s_axil_bvalid}, 64'd0);
    ready_cycle = -1;
    clear_cycle = -1;
    for (int cycle = 1; cycle <= 8; cycle++) begin
      @(posedge clk);
      #1;
      if (!lite_ready && ready_cycle < 0) begin
        ready_cycle = cycle;
      end
      if (focal == 16'h0400 && clear_cycle < 0) begin
        clear_cycle = cycle;
      end
    end
    check("copy stop after the synchronizer", 64'(ready_cycle), 64'd2);
    check("clear two cycles after the copy stop", 64'(clear_cycle), 64'd4);
    edges = lite_edges;
    lite_rst_n = 1'b1;
    check("clk_lite runs in register reset", 64'(edges > 0), 64'd1);
    while (!s_axil_arready) @(posedge clk_lite);
    @(posedge clk_lite);
    #1;
    check("read after register reset", {31'd0, s_axil_rvalid, s_axil_rdata}, 64'h1_0000_0400);
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b1;
    @(posedge clk_lite);
    #1;
    s_axil_rready = 1'b0;
    pose_held    = 1'b0;
    pose_id      = '0;
    step_count   = '0;
    march_cycles = '0;
    check_reset_values();

    // Test mode: the register clock is clk and every reset follows its pin
    test_mode = 1'b1;
    edges = lite_edges;
    repeat (4) @(posedge clk);
    #1;
    check("clk_lite is clk in test mode", 64'(lite_edges - edges), 64'd4);
    lite_rst_n = 1'b0;
    #1;
    check("register reset from its pin", {62'd0, registers_rst_n, port_rst_n}, 64'd0);
    rst_n = 1'b0;
    #1;
    check("core reset from its pin", {63'd0, core_rst_n}, 64'd0);
    lite_rst_n = 1'b1;
    rst_n      = 1'b1;
    #1;
    check("resets released from their pins", {61'd0, core_rst_n, registers_rst_n, port_rst_n}, 64'd7);

    if (errors == 0) begin
      $display("UNIT PASS registers_tb");
    end else begin
      $display("UNIT FAIL registers_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("UNIT FAIL registers_tb: timeout");
    $finish;
  end

endmodule
