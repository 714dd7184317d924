// ============================================================================
// march.sv                    March partition
// ============================================================================

module march #(
  parameter int RAYS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  // Scan is inserted after synthesis, so the scan ports carry nothing in RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic        chain_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,

  input  logic        rf_in_valid,
  output logic        rf_in_ready,
  input  logic [1:0]  rf_in_kind,
  input  logic [63:0] rf_in_data,
  output logic        rf_out_valid,
  input  logic        rf_out_ready,
  output logic [1:0]  rf_out_kind,
  output logic [63:0] rf_out_data,

  input  logic        px_in_valid,
  output logic        px_in_ready,
  input  logic [1:0]  px_in_kind,
  input  logic [19:0] px_in_tag,
  input  logic [63:0] px_in_data,
  output logic        px_out_valid,
  input  logic        px_out_ready,
  output logic [1:0]  px_out_kind,
  output logic [19:0] px_out_tag,
  output logic [63:0] px_out_data
);

  assign scan_out = 4'd0;

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic partition_rst_n;

  march_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .partition_rst_n (partition_rst_n)
  );

  // ==========================================================================
  // Refill
  // ==========================================================================

  logic [25:0] cfg_x0_eye0;
  logic [25:0] cfg_y0_eye0;
  logic [25:0] cfg_x0_eye1;
  logic [25:0] cfg_y0_eye1;
  logic [19:0] cfg_eye_height;
  logic [11:0] cfg_centre_row;
  logic [15:0] cfg_focal;
  logic [15:0] cfg_inverse_focal;
  logic [35:0] cfg_focal_height;
  logic [23:0] cfg_slope_start;
  logic [3:0]  cfg_range_start_shift;
  logic [15:0] cfg_range_limit;
  logic [10:0] cfg_step_limit;
  logic [7:0]  cfg_shade_base;
  logic [7:0]  cfg_light_x;
  logic [7:0]  cfg_light_y;
  logic [3:0]  cfg_fog_shift;
  logic [3:0]  cfg_clear_shift;
  logic        frame_start;
  logic        post_valid;
  logic [9:0]  post_index;
  logic [63:0] post_data;
  logic        desc_valid;
  logic [43:0] desc_data;
  logic        desc_ready;
  logic        column_launched;
  logic        mark_arrived;

  march_refill u_refill (
    .clk                   (clk),
    .rst_n                 (partition_rst_n),
    .chain_last            (chain_last),
    .rf_in_valid           (rf_in_valid),
    .rf_in_ready           (rf_in_ready),
    .rf_in_kind            (rf_in_kind),
    .rf_in_data            (rf_in_data),
    .rf_out_valid          (rf_out_valid),
    .rf_out_ready          (rf_out_ready),
    .rf_out_kind           (rf_out_kind),
    .rf_out_data           (rf_out_data),
    .cfg_x0_eye0           (cfg_x0_eye0),
    .cfg_y0_eye0           (cfg_y0_eye0),
    .cfg_x0_eye1           (cfg_x0_eye1),
    .cfg_y0_eye1           (cfg_y0_eye1),
    .cfg_eye_height        (cfg_eye_height),
    .cfg_centre_row        (cfg_centre_row),
    .cfg_focal             (cfg_focal),
    .cfg_inverse_focal     (cfg_inverse_focal),
    .cfg_focal_height      (cfg_focal_height),
    .cfg_slope_start       (cfg_slope_start),
    .cfg_range_start_shift (cfg_range_start_shift),
    .cfg_range_limit       (cfg_range_limit),
    .cfg_step_limit        (cfg_step_limit),
    .cfg_shade_base        (cfg_shade_base),
    .cfg_light_x           (cfg_light_x),
    .cfg_light_y           (cfg_light_y),
    .cfg_fog_shift         (cfg_fog_shift),
    .cfg_clear_shift       (cfg_clear_shift),
    .frame_start           (frame_start),
    .post_valid            (post_valid),
    .post_index            (post_index),
    .post_data             (post_data),
    .desc_valid            (desc_valid),
    .desc_data             (desc_data),
    .desc_ready            (desc_ready),
    .column_launched       (column_launched),
    .mark_arrived          (mark_arrived)
  );

  // ==========================================================================
  // Terrain banks
  // ==========================================================================

  logic [3:0]   bank_read;
  logic [35:0]  bank_addr;
  logic [127:0] bank_rdata;

  march_banks u_banks (
    .clk        (clk),
    .bank_read  (bank_read),
    .bank_addr  (bank_addr),
    .bank_rdata (bank_rdata),
    .post_valid (post_valid),
    .post_index (post_index),
    .post_data  (post_data)
  );

  // ==========================================================================
  // March core
  // ==========================================================================

  logic        fill_valid;
  logic [3:0]  fill_slot;
  logic        fill_last;
  logic        fill_eye;
  logic [10:0] fill_column;
  logic [10:0] fill_horizon_old;
  logic [10:0] fill_horizon_new;
  logic [7:0]  fill_shade;
  logic        pack_stall;

  // fill_first stays open because a first step already has an old horizon of
  // 0. map_ready only reports the dilation, which the core's launches await.
  march_core #(.RAYS(RAYS)) u_core (
    .clk                   (clk),
    .rst_n                 (partition_rst_n),
    .cfg_x0_eye0           (cfg_x0_eye0),
    .cfg_y0_eye0           (cfg_y0_eye0),
    .cfg_x0_eye1           (cfg_x0_eye1),
    .cfg_y0_eye1           (cfg_y0_eye1),
    .cfg_eye_height        (cfg_eye_height),
    .cfg_centre_row        (cfg_centre_row),
    .cfg_focal             (cfg_focal),
    .cfg_inverse_focal     (cfg_inverse_focal),
    .cfg_focal_height      (cfg_focal_height),
    .cfg_slope_start       (cfg_slope_start),
    .cfg_range_start_shift (cfg_range_start_shift),
    .cfg_range_limit       (cfg_range_limit),
    .cfg_step_limit        (cfg_step_limit),
    .cfg_shade_base        (cfg_shade_base),
    .cfg_light_x           (cfg_light_x),
    .cfg_light_y           (cfg_light_y),
    .cfg_fog_shift         (cfg_fog_shift),
    .cfg_clear_shift       (cfg_clear_shift),
    .frame_start           (frame_start),
    .post_valid            (post_valid),
    .post_index            (post_index),
    .post_data             (post_data),
    .desc_valid            (desc_valid),
    .desc_data             (desc_data),
    .desc_ready            (desc_ready),
    .bank_read             (bank_read),
    .bank_addr             (bank_addr),
    .bank_rdata            (bank_rdata),
    .fill_valid            (fill_valid),
    .fill_slot             (fill_slot),
    /* verilator lint_off PINCONNECTEMPTY */
    .fill_first            (),
    /* verilator lint_on PINCONNECTEMPTY */
    .fill_last             (fill_last),
    .fill_eye              (fill_eye),
    .fill_column           (fill_column),
    .fill_horizon_old      (fill_horizon_old),
    .fill_horizon_new      (fill_horizon_new),
    .fill_shade            (fill_shade),
    .pack_stall            (pack_stall),
    /* verilator lint_off PINCONNECTEMPTY */
    .map_ready             ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // ==========================================================================
  // Pixel packer
  // ==========================================================================

  logic        beat_valid;
  logic [83:0] beat_item;
  logic        beat_pop;
  logic        run_valid;
  logic [35:0] run_item;
  logic        run_pop;
  logic        end_valid;
  logic [83:0] end_item;
  logic        end_pop;

  march_packer #(.RAYS(RAYS)) u_packer (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .fill_valid       (fill_valid),
    .fill_slot        (fill_slot),
    .fill_last        (fill_last),
    .fill_eye         (fill_eye),
    .fill_column      (fill_column),
    .fill_horizon_old (fill_horizon_old),
    .fill_horizon_new (fill_horizon_new),
    .fill_shade       (fill_shade),
    .pack_stall       (pack_stall),
    .beat_valid       (beat_valid),
    .beat_item        (beat_item),
    .beat_pop         (beat_pop),
    .run_valid        (run_valid),
    .run_item         (run_item),
    .run_pop          (run_pop),
    .end_valid        (end_valid),
    .end_item         (end_item),
    .end_pop          (end_pop)
  );

  // ==========================================================================
  // Pixel chain hop
  // ==========================================================================

  march_pixel_hop u_pixel_hop (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .px_in_valid     (px_in_valid),
    .px_in_ready     (px_in_ready),
    .px_in_kind      (px_in_kind),
    .px_in_tag       (px_in_tag),
    .px_in_data      (px_in_data),
    .px_out_valid    (px_out_valid),
    .px_out_ready    (px_out_ready),
    .px_out_kind     (px_out_kind),
    .px_out_tag      (px_out_tag),
    .px_out_data     (px_out_data),
    .beat_valid      (beat_valid),
    .beat_item       (beat_item),
    .beat_pop        (beat_pop),
    .run_valid       (run_valid),
    .run_item        (run_item),
    .run_pop         (run_pop),
    .end_valid       (end_valid),
    .end_item        (end_item),
    .end_pop         (end_pop),
    .fill_valid      (fill_valid),
    .column_launched (column_launched),
    .mark_arrived    (mark_arrived)
  );

endmodule
