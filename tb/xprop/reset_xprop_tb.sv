// ============================================================================
// reset_xprop_tb.sv           Four-state reset test of the top netlist
// ============================================================================
`timescale 1ns / 1ps

module reset_xprop_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam real PERIOD        = 8.51;
  localparam int  RESET_CYCLES  = 8;
  localparam int  KNOWN_AFTER   = 0;
  localparam int  IDLE_CYCLES   = 400;
  localparam int  CONTROLS      = 34;
  localparam int  DATA          = 5;

  // ==========================================================================
  // Top netlist
  // ==========================================================================
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lite_rst_n = 1'b0;
  wire          clk_lite_out;
  wire          irq;
  wire  [19:0]  scan_out;

  wire          m_axi_arvalid;
  wire  [31:0]  m_axi_araddr;
  wire  [7:0]   m_axi_arlen;
  wire          m_axi_rready;

  wire          pix_tvalid;
  wire  [63:0]  pix_tdata;
  wire  [18:0]  pix_tuser;
  wire          pix_tlast;

  wire          pose_ready;

  wire          s_axil_awready;
  wire          s_axil_wready;
  wire          s_axil_bvalid;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_arready;
  wire          s_axil_rvalid;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;

  // Idle values: no requests, every consumer ready
  orkney dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lite_rst_n     (lite_rst_n),
    .clk_lite_out   (clk_lite_out),
    .irq            (irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b1),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (128'd0),
    .m_axi_rresp    (2'd0),
    .m_axi_rlast    (1'b0),
    .pix_tvalid     (pix_tvalid),
    .pix_tready     (1'b1),
    .pix_tdata      (pix_tdata),
    .pix_tuser      (pix_tuser),
    .pix_tlast      (pix_tlast),
    .pose_data      (96'd0),
    .pose_valid     (1'b0),
    .pose_ready     (pose_ready),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (8'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (8'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  // ==========================================================================
  // Observed outputs
  // ==========================================================================
  // A multi-bit output is unknown if any of its bits is
  wire [CONTROLS-1:0] control = {
    m_axi_arvalid, m_axi_rready, pix_tvalid, pix_tlast, pose_ready,
    s_axil_awready, s_axil_wready, s_axil_bvalid, ^s_axil_bresp,
    s_axil_arready, s_axil_rvalid, ^s_axil_rresp, clk_lite_out, irq,
    scan_out};

  string port_name [14] = '{
    "m_axi_arvalid", "m_axi_rready", "pix_tvalid", "pix_tlast", "pose_ready",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp",
    "s_axil_arready", "s_axil_rvalid", "s_axil_rresp", "clk_lite_out", "irq"};

  string control_name [CONTROLS];

  initial begin
    for (int i = 0; i < 14; i++) begin
      control_name[i] = port_name[i];
    end
    for (int i = 0; i < 20; i++) begin
      control_name[14+i] = $sformatf("scan_out[%0d]", 19 - i);
    end
  end

  wire [DATA-1:0] data = {
    ^m_axi_araddr, ^m_axi_arlen, ^pix_tdata, ^pix_tuser, ^s_axil_rdata};

  string data_name [DATA] = '{
    "m_axi_araddr", "m_axi_arlen", "pix_tdata", "pix_tuser", "s_axil_rdata"};

  // ==========================================================================
  // Clock and resets
  // ==========================================================================
  always #(PERIOD / 2.0) clk = ~clk;

  int cycle = -RESET_CYCLES;
  int last_unknown_control [CONTROLS];
  int last_unknown_data    [DATA];

  // Outputs are sampled a quarter period after each edge, so that
  // clk_lite_out is seen in both phases of clk.
  task automatic sample();
    logic [CONTROLS-1:0] control_now;
    logic [DATA-1:0]     data_now;

    control_now = control;
    data_now    = data;
    for (int i = 0; i < CONTROLS; i++) begin
      if (control_now[CONTROLS-1-i] !== 1'b0 && control_now[CONTROLS-1-i] !== 1'b1) begin
        last_unknown_control[i] = cycle;
      end
    end
    for (int i = 0; i < DATA; i++) begin
      if (data_now[DATA-1-i] !== 1'b0 && data_now[DATA-1-i] !== 1'b1) begin
        last_unknown_data[i] = cycle;
      end
    end
  endtask

  function automatic string cycle_text(int last);
    if (last < -RESET_CYCLES) begin
      return "never";
    end
    return $sformatf("%0d", last);
  endfunction

  initial begin
    int failures;

    for (int i = 0; i < CONTROLS; i++) begin
      last_unknown_control[i] = -RESET_CYCLES - 1;
    end
    for (int i = 0; i < DATA; i++) begin
      last_unknown_data[i] = -RESET_CYCLES - 1;
    end

    // Reset for the minimum length, released just after a falling edge
    repeat (RESET_CYCLES) begin
      @(posedge clk);
      #(PERIOD / 4.0) sample();
      @(negedge clk);
      #(PERIOD / 4.0) sample();
      cycle++;
    end
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;

    // Idle after release
    repeat (IDLE_CYCLES) begin
      @(posedge clk);
      #(PERIOD / 4.0) sample();
      @(negedge clk);
      #(PERIOD / 4.0) sample();
      cycle++;
    end

    // Report
    $display("Both resets held %0d cycles from time 0, outputs judged from cycle %0d to cycle %0d after release",
             RESET_CYCLES, KNOWN_AFTER, IDLE_CYCLES - 1);
    $display("%-18s %-8s %s", "Control output", "Result", "Last cycle unknown");
    failures = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (last_unknown_control[i] >= KNOWN_AFTER) begin
        failures++;
      end
      $display("%-18s %-8s %s", control_name[i], last_unknown_control[i] >= KNOWN_AFTER ? "FAIL" : "known",
               cycle_text(last_unknown_control[i]));
    end
    $display("%-18s %-8s %s", "Data output", "", "Last cycle unknown (not judged)");
    for (int i = 0; i < DATA; i++) begin
      $display("%-18s %-8s %s", data_name[i], "", cycle_text(last_unknown_data[i]));
    end
    if (failures == 0) begin
      $display("PASS reset_xprop: every control output known from cycle %0d after release", KNOWN_AFTER);
    end else begin
      $display("FAIL reset_xprop: %0d control outputs unknown after cycle %0d", failures, KNOWN_AFTER);
    end
    $finish;
  end

endmodule
