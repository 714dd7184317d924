// ============================================================================
// orkney_scan_tb.sv           Scan shift through the top and partition netlists
// ============================================================================
`timescale 1ns / 1ps

module orkney_scan_tb;

  `include "chains.svh"

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  scan_shift_check #(
    .CHAINS (CHAINS),
    .LENGTH (LENGTH),
    .INVERT (INVERT)
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode, both resets released, every other input idle
  orkney dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .lite_rst_n     (1'b1),
    .clk_lite_out   (),
    .irq            (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .m_axi_arvalid  (),
    .m_axi_arready  (1'b0),
    .m_axi_araddr   (),
    .m_axi_arlen    (),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (),
    .m_axi_rdata    (128'd0),
    .m_axi_rresp    (2'd0),
    .m_axi_rlast    (1'b0),
    .pix_tvalid     (),
    .pix_tready     (1'b1),
    .pix_tdata      (),
    .pix_tuser      (),
    .pix_tlast      (),
    .pose_data      (96'd0),
    .pose_valid     (1'b0),
    .pose_ready     (),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_awaddr  (8'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_araddr  (8'd0),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (),
    .s_axil_rresp   ()
  );

endmodule
