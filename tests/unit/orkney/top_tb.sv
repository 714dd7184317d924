// ============================================================================
// top_tb.sv                   Top-level smoke run of short-ray frames
// ============================================================================

module top_tb;

  localparam int BEATS = 327680;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lite_rst_n = 1'b0;
  logic         clk_lite_out;
  logic         irq;
  logic [19:0]  scan_out;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b1;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;
  logic [127:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic         pix_tvalid;
  logic         pix_tready = 1'b1;
  logic [63:0]  pix_tdata;
  logic [18:0]  pix_tuser;
  logic         pix_tlast;
  logic [95:0]  pose_data = '0;
  logic         pose_valid = 1'b0;
  logic         pose_ready;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = 4'hF;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  int errors = 0;

  always #5 clk = ~clk;

  orkney dut (
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (20'd0),
    .*
  );

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      $display("ERROR %s: seen %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  // ==========================================================================
  // Register master
  // ==========================================================================

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    @(posedge clk_lite_out);
    #1;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = address;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = data;
    do @(posedge clk_lite_out); while (!(s_axil_awready && s_axil_wready));
    #1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    do @(posedge clk_lite_out); while (!s_axil_bvalid);
    check($sformatf("write %02h", address), 64'(s_axil_bresp), 64'd0);
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    @(posedge clk_lite_out);
    #1;
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = address;
    do @(posedge clk_lite_out); while (!s_axil_arready);
    #1;
    s_axil_arvalid = 1'b0;
    do @(posedge clk_lite_out); while (!s_axil_rvalid);
    data = s_axil_rdata;
  endtask

  // ==========================================================================
  // Terrain store: a plane rising along x
  // ==========================================================================

  logic [31:0] burst_address [$];
  int          burst_beats   [$];

  function automatic logic [15:0] post_at(input logic [31:0] address);
    return 16'd1000 + 16'(address[7:1]);
  endfunction

  always @(posedge clk) begin
    if (m_axi_arvalid && m_axi_arready) begin
      burst_address.push_back(m_axi_araddr);
      burst_beats.push_back(int'(m_axi_arlen) + 1);
    end
  end

  initial begin
    logic [31:0] address;
    int          beats;
    forever begin
      @(posedge clk);
      #1;
      if (burst_address.size() != 0) begin
        address = burst_address.pop_front();
        beats   = burst_beats.pop_front();
        for (int beat = 0; beat < beats; beat++) begin
          m_axi_rvalid = 1'b1;
          m_axi_rlast  = beat == beats - 1;
          for (int post = 0; post < 8; post++) begin
            m_axi_rdata[16 * post +: 16] = post_at(address + 32'(16 * beat + 2 * post));
          end
          do @(posedge clk); while (!m_axi_rready);
          #1;
          m_axi_rvalid = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Compositor
  // ==========================================================================

  bit seen [BEATS];
  int accepted = 0;
  int lasts    = 0;

  always @(posedge clk) begin
    if (rst_n && pix_tvalid && pix_tready) begin
      int index;
      index = ((pix_tuser[18] ? 1280 : 0) + 32'(pix_tuser[17:7])) * 128 + 32'(pix_tuser[6:0]);
      if (pix_tuser[17:7] >= 11'd1280 || seen[index]) begin
        $display("ERROR beat %h repeated or out of range", pix_tuser);
        errors++;
      end else begin
        seen[index] = 1'b1;
      end
      accepted++;
      if (pix_tlast) begin
        lasts++;
        if (accepted != BEATS) begin
          $display("ERROR pix_tlast on beat %0d", accepted);
          errors++;
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] value;
  int          frame;

  task automatic run_frame(input logic [95:0] pose, input int step_limit);
    write(8'h40, 32'(step_limit));
    @(negedge clk);
    pose_data  = pose;
    pose_valid = 1'b1;
    do @(posedge clk); while (!pose_ready);
    #1;
    pose_valid = 1'b0;
    while (lasts == 0) begin
      @(posedge clk);
    end
    repeat (40) @(posedge clk);
    frame++;
    check("beats", 64'(accepted), 64'(BEATS));
    read(8'h14, value);
    check("frame count", 64'(value), 64'(frame));
    read(8'h18, value);
    check("step count", 64'(value), 64'(2560 * step_limit));
    read(8'h1C, value);
    $display("frame %0d: march cycles %0d", frame, value);
    read(8'h10, value);
    check("frame done", 64'(value), 64'd1);
    check("irq", {63'd0, irq}, 64'd1);
    write(8'h10, 32'h1);
    accepted = 0;
    lasts    = 0;
    for (int index = 0; index < BEATS; index++) begin
      seen[index] = 1'b0;
    end
  endtask

  initial begin
    frame = 0;
    repeat (8) @(posedge clk);
    check("ports idle in reset", {60'd0, pose_ready, m_axi_arvalid, m_axi_rready, pix_tvalid}, 64'd0);
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;
    write(8'h04, 32'h3);
    run_frame({12'h123, 20'h0_6400, 16'd1536, 16'd1536, 16'd0, 16'h2000}, 1);
    run_frame({12'h124, 20'h0_3000, 16'd30000, 16'd20000, 16'hF000, 16'h6000}, 2);
    read(8'h0C, value);
    check("pose id", 64'(value), 64'h0124_0000);

    if (errors == 0) begin
      $display("UNIT PASS top_tb");
    end else begin
      $display("UNIT FAIL top_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("UNIT FAIL top_tb: timeout");
    $finish;
  end

endmodule
