// ============================================================================
// orkney.sv                   Orkney-SVR top level
// ============================================================================

module orkney (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lite_rst_n,
  output logic         clk_lite_out,
  output logic         irq,
  input  logic         scan_en,
  input  logic         test_mode,
  // Bits 3 to 0 serve the top's own chains, which scan insertion connects
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  output logic         pix_tvalid,
  input  logic         pix_tready,
  output logic [63:0]  pix_tdata,
  output logic [18:0]  pix_tuser,
  output logic         pix_tlast,

  input  logic [95:0]  pose_data,
  input  logic         pose_valid,
  output logic         pose_ready,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [7:0]   s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_lite;
  logic lite_edge;
  logic core_rst_n;
  logic status_rst_n;
  logic pose_clear;
  logic lite_ready;
  logic registers_rst_n;
  logic port_rst_n;

  orkney_clocks u_clocks (
    .clk             (clk),
    .rst_n           (rst_n),
    .lite_rst_n      (lite_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .clk_lite        (clk_lite),
    .lite_edge       (lite_edge),
    .core_rst_n      (core_rst_n),
    .status_rst_n    (status_rst_n),
    .pose_clear      (pose_clear),
    .lite_ready      (lite_ready),
    .registers_rst_n (registers_rst_n),
    .port_rst_n      (port_rst_n)
  );

  assign clk_lite_out = clk_lite;

  assign scan_out[3:0] = 4'd0;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        busy;
  logic        pose_held;
  logic        repeat_held;
  logic [11:0] pose_id;
  logic [31:0] step_count;
  logic [31:0] march_cycles;
  logic        frame_done;
  logic        axi_error;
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

  orkney_registers u_registers (
    .clk_lite          (clk_lite),
    .registers_rst_n   (registers_rst_n),
    .port_rst_n        (port_rst_n),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .irq               (irq),
    .busy              (busy),
    .pose_held         (pose_held),
    .repeat_held       (repeat_held),
    .pose_id           (pose_id),
    .step_count        (step_count),
    .march_cycles      (march_cycles),
    .frame_done        (frame_done),
    .axi_error         (axi_error),
    .ctrl_enable       (ctrl_enable),
    .repeat_command    (repeat_command),
    .terrain_base      (terrain_base),
    .terrain_pitch     (terrain_pitch),
    .focal             (focal),
    .inverse_focal     (inverse_focal),
    .pitch_gain        (pitch_gain),
    .column_step       (column_step),
    .eye_offset        (eye_offset),
    .range_start_shift (range_start_shift),
    .range_limit       (range_limit),
    .step_limit        (step_limit),
    .shade             (shade)
  );

  // ==========================================================================
  // View setup
  // ==========================================================================

  logic        frame_start;
  logic        frame_end;
  logic        constants_valid;
  logic        constants_ready;
  logic [3:0]  config_index;
  logic [47:0] config_data;
  logic [15:0] cosine;
  logic [15:0] sine;
  logic [31:0] column_x_step;
  logic [31:0] column_y_step;

  orkney_view u_view (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .status_rst_n      (status_rst_n),
    .pose_clear        (pose_clear),
    .pose_data         (pose_data),
    .pose_valid        (pose_valid),
    .pose_ready        (pose_ready),
    .ctrl_enable       (ctrl_enable),
    .repeat_command    (repeat_command),
    .lite_ready        (lite_ready),
    .focal             (focal),
    .inverse_focal     (inverse_focal),
    .pitch_gain        (pitch_gain),
    .column_step       (column_step),
    .eye_offset        (eye_offset),
    .range_start_shift (range_start_shift),
    .range_limit       (range_limit),
    .step_limit        (step_limit),
    .shade             (shade),
    .frame_end         (frame_end),
    .frame_start       (frame_start),
    .busy              (busy),
    .pose_held         (pose_held),
    .repeat_held       (repeat_held),
    .pose_id           (pose_id),
    .constants_valid   (constants_valid),
    .constants_ready   (constants_ready),
    .config_index      (config_index),
    .config_data       (config_data),
    .cosine            (cosine),
    .sine              (sine),
    .column_x_step     (column_x_step),
    .column_y_step     (column_y_step)
  );

  // ==========================================================================
  // Ray setup
  // ==========================================================================

  logic        descriptor_valid;
  logic [43:0] descriptor;
  logic        descriptor_pop;

  orkney_rays u_rays (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .load             (constants_ready),
    .cosine           (cosine),
    .sine             (sine),
    .column_x_step    (column_x_step),
    .column_y_step    (column_y_step),
    .descriptor_valid (descriptor_valid),
    .descriptor       (descriptor),
    .descriptor_pop   (descriptor_pop)
  );

  // ==========================================================================
  // Terrain fetch
  // ==========================================================================

  logic        fetch_write;
  logic [63:0] fetch_data;
  logic        post_pop;

  orkney_fetch u_fetch (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .status_rst_n  (status_rst_n),
    .frame_start   (frame_start),
    .terrain_base  (terrain_base),
    .terrain_pitch (terrain_pitch),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .write_enable  (fetch_write),
    .write_data    (fetch_data),
    .credit_return (post_pop),
    .axi_error     (axi_error)
  );

  // ==========================================================================
  // Staging FIFO
  // ==========================================================================

  logic        staging_valid;
  logic [63:0] staging_data;

  orkney_staging u_staging (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .write_enable (fetch_write),
    .write_data   (fetch_data),
    .out_valid    (staging_valid),
    .out_data     (staging_data),
    .out_pop      (post_pop)
  );

  // ==========================================================================
  // Chains
  // ==========================================================================

  logic        rf_valid [4];
  logic        rf_ready [4];
  logic [1:0]  rf_kind  [4];
  logic [63:0] rf_data  [4];
  logic        px_valid [5];
  logic        px_ready [5];
  logic [1:0]  px_kind  [5];
  logic [19:0] px_tag   [5];
  logic [63:0] px_data  [5];
  logic        march_start;

  orkney_refill u_refill (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .frame_start      (frame_start),
    .constants_valid  (constants_valid),
    .config_index     (config_index),
    .config_data      (config_data),
    .staging_valid    (staging_valid),
    .staging_data     (staging_data),
    .post_pop         (post_pop),
    .descriptor_valid (descriptor_valid),
    .descriptor       (descriptor),
    .descriptor_pop   (descriptor_pop),
    .rf_valid         (rf_valid[0]),
    .rf_kind          (rf_kind[0]),
    .rf_data          (rf_data[0]),
    .rf_ready         (rf_ready[0]),
    .token_valid      (px_valid[0]),
    .token_ready      (px_ready[0]),
    .march_start      (march_start)
  );

  // The end token has kind 3 and carries a step count of 0 and tag 0
  assign px_kind[0] = 2'd3;
  assign px_tag[0]  = 20'd0;
  assign px_data[0] = 64'd0;

  // ==========================================================================
  // Partitions, west to east
  // ==========================================================================

  march u_march0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .chain_last   (1'b0),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .rf_in_valid  (rf_valid[0]),
    .rf_in_ready  (rf_ready[0]),
    .rf_in_kind   (rf_kind[0]),
    .rf_in_data   (rf_data[0]),
    .rf_out_valid (rf_valid[1]),
    .rf_out_ready (rf_ready[1]),
    .rf_out_kind  (rf_kind[1]),
    .rf_out_data  (rf_data[1]),
    .px_in_valid  (px_valid[0]),
    .px_in_ready  (px_ready[0]),
    .px_in_kind   (px_kind[0]),
    .px_in_tag    (px_tag[0]),
    .px_in_data   (px_data[0]),
    .px_out_valid (px_valid[1]),
    .px_out_ready (px_ready[1]),
    .px_out_kind  (px_kind[1]),
    .px_out_tag   (px_tag[1]),
    .px_out_data  (px_data[1])
  );

  march u_march1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .chain_last   (1'b0),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .rf_in_valid  (rf_valid[1]),
    .rf_in_ready  (rf_ready[1]),
    .rf_in_kind   (rf_kind[1]),
    .rf_in_data   (rf_data[1]),
    .rf_out_valid (rf_valid[2]),
    .rf_out_ready (rf_ready[2]),
    .rf_out_kind  (rf_kind[2]),
    .rf_out_data  (rf_data[2]),
    .px_in_valid  (px_valid[1]),
    .px_in_ready  (px_ready[1]),
    .px_in_kind   (px_kind[1]),
    .px_in_tag    (px_tag[1]),
    .px_in_data   (px_data[1]),
    .px_out_valid (px_valid[2]),
    .px_out_ready (px_ready[2]),
    .px_out_kind  (px_kind[2]),
    .px_out_tag   (px_tag[2]),
    .px_out_data  (px_data[2])
  );

  march u_march2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .chain_last   (1'b0),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .rf_in_valid  (rf_valid[2]),
    .rf_in_ready  (rf_ready[2]),
    .rf_in_kind   (rf_kind[2]),
    .rf_in_data   (rf_data[2]),
    .rf_out_valid (rf_valid[3]),
    .rf_out_ready (rf_ready[3]),
    .rf_out_kind  (rf_kind[3]),
    .rf_out_data  (rf_data[3]),
    .px_in_valid  (px_valid[2]),
    .px_in_ready  (px_ready[2]),
    .px_in_kind   (px_kind[2]),
    .px_in_tag    (px_tag[2]),
    .px_in_data   (px_data[2]),
    .px_out_valid (px_valid[3]),
    .px_out_ready (px_ready[3]),
    .px_out_kind  (px_kind[3]),
    .px_out_tag   (px_tag[3]),
    .px_out_data  (px_data[3])
  );

  march u_march3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .chain_last   (1'b1),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16]),
    .rf_in_valid  (rf_valid[3]),
    .rf_in_ready  (rf_ready[3]),
    .rf_in_kind   (rf_kind[3]),
    .rf_in_data   (rf_data[3]),
    /* verilator lint_off PINCONNECTEMPTY */
    .rf_out_valid (),
    .rf_out_ready (1'b1),
    .rf_out_kind  (),
    .rf_out_data  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .px_in_valid  (px_valid[3]),
    .px_in_ready  (px_ready[3]),
    .px_in_kind   (px_kind[3]),
    .px_in_tag    (px_tag[3]),
    .px_in_data   (px_data[3]),
    .px_out_valid (px_valid[4]),
    .px_out_ready (px_ready[4]),
    .px_out_kind  (px_kind[4]),
    .px_out_tag   (px_tag[4]),
    .px_out_data  (px_data[4])
  );

  // ==========================================================================
  // Pixel output
  // ==========================================================================

  orkney_pixels u_pixels (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .status_rst_n  (status_rst_n),
    .march_start   (march_start),
    .lite_edge     (lite_edge),
    .px_valid      (px_valid[4]),
    .px_kind       (px_kind[4]),
    .px_tag        (px_tag[4]),
    .px_data       (px_data[4]),
    .px_ready      (px_ready[4]),
    .pix_tvalid    (pix_tvalid),
    .pix_tready    (pix_tready),
    .pix_tdata     (pix_tdata),
    .pix_tuser     (pix_tuser),
    .pix_tlast     (pix_tlast),
    .frame_end     (frame_end),
    .frame_done    (frame_done),
    .step_count    (step_count),
    .march_cycles  (march_cycles)
  );

endmodule
