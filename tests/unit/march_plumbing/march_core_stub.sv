// ============================================================================
// march_core_stub.sv          Port stand-in for the march core, lint only
// ============================================================================

/* verilator lint_off UNUSEDSIGNAL */
module march_core #(
  parameter int RAYS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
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
  input  logic         frame_start,
  input  logic         post_valid,
  input  logic [9:0]   post_index,
  input  logic [63:0]  post_data,
  input  logic         desc_valid,
  input  logic [43:0]  desc_data,
  output logic         desc_ready,
  output logic [3:0]   bank_read,
  output logic [35:0]  bank_addr,
  input  logic [127:0] bank_rdata,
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
/* verilator lint_on UNUSEDSIGNAL */

  assign desc_ready       = 1'b1;
  assign bank_read        = 4'hF;
  assign bank_addr        = 36'd0;
  assign fill_valid       = 1'b0;
  assign fill_slot        = 4'd0;
  assign fill_first       = 1'b0;
  assign fill_last        = 1'b0;
  assign fill_eye         = 1'b0;
  assign fill_column      = 11'd0;
  assign fill_horizon_old = 11'd0;
  assign fill_horizon_new = 11'd0;
  assign fill_shade       = 8'd0;
  assign map_ready        = 1'b0;

endmodule
