// ============================================================================
// march_core.sv               March partition compute core
// ============================================================================

module march_core #(
  parameter int RAYS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  // frame constants
  input  logic [25:0]  cfg_x0_eye0,
  input  logic [25:0]  cfg_y0_eye0,
  input  logic [25:0]  cfg_x0_eye1,
  input  logic [25:0]  cfg_y0_eye1,
  input  logic [19:0]  cfg_eye_height,
  input  logic [11:0]  cfg_centre_row,
  input  logic [15:0]  cfg_focal,
  input  logic [15:0]  cfg_inverse_focal,
  input  logic [35:0]  cfg_focal_height,
  input  logic [23:0]  cfg_slope_start,
  input  logic [3:0]   cfg_range_start_shift,
  input  logic [15:0]  cfg_range_limit,
  input  logic [10:0]  cfg_step_limit,
  input  logic [7:0]   cfg_shade_base,
  input  logic [7:0]   cfg_light_x,
  input  logic [7:0]   cfg_light_y,
  input  logic [3:0]   cfg_fog_shift,
  input  logic [3:0]   cfg_clear_shift,
  // refill events
  input  logic         frame_start,
  input  logic         post_valid,
  input  logic [9:0]   post_index,
  input  logic [63:0]  post_data,
  // descriptors
  input  logic         desc_valid,
  input  logic [43:0]  desc_data,
  output logic         desc_ready,
  // bank read port A
  output logic [3:0]   bank_read,
  output logic [35:0]  bank_addr,
  input  logic [127:0] bank_rdata,
  // steps to the pixel packer
  output logic         fill_valid,
  output logic [3:0]   fill_slot,
  output logic         fill_first,
  output logic         fill_last,
  output logic         fill_eye,
  output logic [10:0]  fill_column,
  output logic [10:0]  fill_horizon_old,
  output logic [10:0]  fill_horizon_new,
  output logic [7:0]   fill_shade,
  input  logic         pack_stall,
  output logic         map_ready
);

  logic        queue_valid;
  logic        launch_valid;
  logic        launch_take;
  logic [25:0] launch_x;
  logic [25:0] launch_y;
  logic [5:0]  launch_corner_x;
  logic [5:0]  launch_corner_y;
  logic        launch_outside;
  logic [15:0] launch_dx;
  logic [15:0] launch_dy;
  logic        launch_eye;
  logic [10:0] launch_column;

  logic        e0_valid;
  logic [3:0]  e0_slot;
  logic [23:0] e0_slope;
  logic [15:0] e0_depth;
  logic        e0_first;
  logic        e0_parity;
  logic [5:0]  e0_weight_x;
  logic [5:0]  e0_weight_y;
  logic [1:0]  e0_corner_parity;
  logic [1:0]  e0_half;
  logic [5:0]  e0_block;
  logic [2:0]  e0_long_exponent;

  logic [5:0]  e1_block;
  logic [15:0] block_max;

  logic        e4_valid;
  logic [3:0]  e4_slot;
  logic        e4_first;
  logic        e4_parity;
  logic [2:0]  e4_exponent;
  logic [19:0] e4_height;
  logic [15:0] e4_depth;
  logic [17:0] e4_gradient_x;
  logic [17:0] e4_gradient_y;

  logic        e5_last;
  logic        e5_eye;
  logic [10:0] e5_column;

  logic        writeback_valid;
  logic [3:0]  writeback_slot;
  logic        writeback_parity;
  logic        writeback_first;
  logic        writeback_raise;
  logic        writeback_full;
  logic [23:0] writeback_slope;

  // ==========================================================================
  // Launch queue and block map
  // ==========================================================================

  march_launch u_launch (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .cfg_x0_eye0           (cfg_x0_eye0),
    .cfg_y0_eye0           (cfg_y0_eye0),
    .cfg_x0_eye1           (cfg_x0_eye1),
    .cfg_y0_eye1           (cfg_y0_eye1),
    .cfg_range_start_shift (cfg_range_start_shift),
    .desc_valid            (desc_valid),
    .desc_data             (desc_data),
    .desc_ready            (desc_ready),
    .launch_valid          (queue_valid),
    .launch_take           (launch_take),
    .launch_x              (launch_x),
    .launch_y              (launch_y),
    .launch_corner_x       (launch_corner_x),
    .launch_corner_y       (launch_corner_y),
    .launch_outside        (launch_outside),
    .launch_dx             (launch_dx),
    .launch_dy             (launch_dy),
    .launch_eye            (launch_eye),
    .launch_column         (launch_column)
  );

  assign launch_valid = queue_valid & map_ready;

  march_blockmax u_blockmax (
    .clk          (clk),
    .rst_n        (rst_n),
    .frame_start  (frame_start),
    .post_valid   (post_valid),
    .post_index   (post_index),
    .post_data    (post_data),
    .lookup_block (e1_block),
    .lookup_max   (block_max),
    .map_ready    (map_ready)
  );

  // ==========================================================================
  // March loop
  // ==========================================================================

  march_loop #(
    .RAYS (RAYS)
  ) u_loop (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .stall                 (pack_stall),
    .cfg_slope_start       (cfg_slope_start),
    .cfg_range_start_shift (cfg_range_start_shift),
    .cfg_range_limit       (cfg_range_limit),
    .cfg_step_limit        (cfg_step_limit),
    .launch_valid          (launch_valid),
    .launch_take           (launch_take),
    .launch_x              (launch_x),
    .launch_y              (launch_y),
    .launch_corner_x       (launch_corner_x),
    .launch_corner_y       (launch_corner_y),
    .launch_outside        (launch_outside),
    .launch_dx             (launch_dx),
    .launch_dy             (launch_dy),
    .launch_eye            (launch_eye),
    .launch_column         (launch_column),
    .bank_read             (bank_read),
    .bank_addr             (bank_addr),
    .e0_valid              (e0_valid),
    .e0_slot               (e0_slot),
    .e0_slope              (e0_slope),
    .e0_depth              (e0_depth),
    .e0_first              (e0_first),
    .e0_parity             (e0_parity),
    .e0_weight_x           (e0_weight_x),
    .e0_weight_y           (e0_weight_y),
    .e0_corner_parity      (e0_corner_parity),
    .e0_half               (e0_half),
    .e0_block              (e0_block),
    .e0_long_exponent      (e0_long_exponent),
    .e4_valid              (e4_valid),
    .e4_slot               (e4_slot),
    .e4_exponent           (e4_exponent),
    .e5_last               (e5_last),
    .e5_eye                (e5_eye),
    .e5_column             (e5_column),
    .writeback_valid       (writeback_valid),
    .writeback_slot        (writeback_slot),
    .writeback_parity      (writeback_parity),
    .writeback_first       (writeback_first),
    .writeback_raise       (writeback_raise),
    .writeback_full        (writeback_full),
    .writeback_slope       (writeback_slope)
  );

  march_sample u_sample (
    .clk              (clk),
    .rst_n            (rst_n),
    .stall            (pack_stall),
    .cfg_eye_height   (cfg_eye_height),
    .cfg_clear_shift  (cfg_clear_shift),
    .e0_valid         (e0_valid),
    .e0_slot          (e0_slot),
    .e0_slope         (e0_slope),
    .e0_depth         (e0_depth),
    .e0_first         (e0_first),
    .e0_parity        (e0_parity),
    .e0_weight_x      (e0_weight_x),
    .e0_weight_y      (e0_weight_y),
    .e0_corner_parity (e0_corner_parity),
    .e0_half          (e0_half),
    .e0_block         (e0_block),
    .e0_long_exponent (e0_long_exponent),
    .bank_rdata       (bank_rdata),
    .e1_block         (e1_block),
    .block_max        (block_max),
    .e4_valid         (e4_valid),
    .e4_slot          (e4_slot),
    .e4_first         (e4_first),
    .e4_parity        (e4_parity),
    .e4_exponent      (e4_exponent),
    .e4_height        (e4_height),
    .e4_depth         (e4_depth),
    .e4_gradient_x    (e4_gradient_x),
    .e4_gradient_y    (e4_gradient_y)
  );

  // ==========================================================================
  // Horizon-occlusion unit
  // ==========================================================================

  march_occlusion #(
    .RAYS (RAYS)
  ) u_occlusion (
    .clk               (clk),
    .rst_n             (rst_n),
    .stall             (pack_stall),
    .cfg_focal         (cfg_focal),
    .cfg_focal_height  (cfg_focal_height),
    .cfg_centre_row    (cfg_centre_row),
    .cfg_inverse_focal (cfg_inverse_focal),
    .cfg_shade_base    (cfg_shade_base),
    .cfg_light_x       (cfg_light_x),
    .cfg_light_y       (cfg_light_y),
    .cfg_fog_shift     (cfg_fog_shift),
    .e4_valid          (e4_valid),
    .e4_slot           (e4_slot),
    .e4_first          (e4_first),
    .e4_parity         (e4_parity),
    .e4_height         (e4_height),
    .e4_depth          (e4_depth),
    .e4_gradient_x     (e4_gradient_x),
    .e4_gradient_y     (e4_gradient_y),
    .e5_last           (e5_last),
    .e5_eye            (e5_eye),
    .e5_column         (e5_column),
    .writeback_valid   (writeback_valid),
    .writeback_slot    (writeback_slot),
    .writeback_parity  (writeback_parity),
    .writeback_first   (writeback_first),
    .writeback_raise   (writeback_raise),
    .writeback_full    (writeback_full),
    .writeback_slope   (writeback_slope),
    .fill_valid        (fill_valid),
    .fill_slot         (fill_slot),
    .fill_first        (fill_first),
    .fill_last         (fill_last),
    .fill_eye          (fill_eye),
    .fill_column       (fill_column),
    .fill_horizon_old  (fill_horizon_old),
    .fill_horizon_new  (fill_horizon_new),
    .fill_shade        (fill_shade)
  );

endmodule
