// ============================================================================
// loop_harness.sv             March loop with its sample and occlusion units
// ============================================================================

`ifndef SLOT
`define SLOT 4
`endif

`ifndef WRITEBACK_DELAY
`define WRITEBACK_DELAY 13
`endif

module loop_harness (
  input logic         clk,
  input logic         rst_n,
  input logic         stall,
  input logic [23:0]  cfg_slope_start,
  input logic [3:0]   cfg_range_start_shift,
  input logic [15:0]  cfg_range_limit,
  input logic [10:0]  cfg_step_limit,
  input logic [19:0]  cfg_eye_height,
  input logic [3:0]   cfg_clear_shift,
  input logic [15:0]  cfg_focal,
  input logic [35:0]  cfg_focal_height,
  input logic [11:0]  cfg_centre_row,
  input logic [15:0]  cfg_inverse_focal,
  input logic [7:0]   cfg_shade_base,
  input logic [7:0]   cfg_light_x,
  input logic [7:0]   cfg_light_y,
  input logic [3:0]   cfg_fog_shift,
  input logic         launch_valid,
  input logic [25:0]  launch_x,
  input logic [25:0]  launch_y,
  input logic [5:0]   launch_corner_x,
  input logic [5:0]   launch_corner_y,
  input logic         launch_outside,
  input logic [15:0]  launch_dx,
  input logic [15:0]  launch_dy,
  input logic         launch_eye,
  input logic [10:0]  launch_column,
  input logic [127:0] bank_rdata,
  input logic [15:0]  block_max
);

  localparam int RAYS = 8;

  // ==========================================================================
  // Units wired as in march_core
  // ==========================================================================

  logic         launch_take;
  logic [3:0]   bank_read;
  logic [35:0]  bank_addr;
  logic         e0_valid;
  logic [3:0]   e0_slot;
  logic [23:0]  e0_slope;
  logic [15:0]  e0_depth;
  logic         e0_first;
  logic         e0_parity;
  logic [5:0]   e0_weight_x;
  logic [5:0]   e0_weight_y;
  logic [1:0]   e0_corner_parity;
  logic [1:0]   e0_half;
  logic [5:0]   e0_block;
  logic [2:0]   e0_long_exponent;
  logic [5:0]   e1_block;
  logic         e4_valid;
  logic [3:0]   e4_slot;
  logic         e4_first;
  logic         e4_parity;
  logic [2:0]   e4_exponent;
  logic [19:0]  e4_height;
  logic [15:0]  e4_depth;
  logic [17:0]  e4_gradient_x;
  logic [17:0]  e4_gradient_y;
  logic         e5_last;
  logic         e5_eye;
  logic [10:0]  e5_column;
  logic         writeback_valid;
  logic [3:0]   writeback_slot;
  logic         writeback_parity;
  logic         writeback_first;
  logic         writeback_raise;
  logic         writeback_full;
  logic [23:0]  writeback_slope;
  logic         fill_valid;
  logic [3:0]   fill_slot;
  logic         fill_first;
  logic         fill_last;
  logic         fill_eye;
  logic [10:0]  fill_column;
  logic [10:0]  fill_horizon_old;
  logic [10:0]  fill_horizon_new;
  logic [7:0]   fill_shade;

  march_loop #(.RAYS(RAYS)) u_loop (.*);

  march_sample u_sample (.*);

  march_occlusion #(.RAYS(RAYS)) u_occlusion (.*);

  initial assume (!rst_n);

`ifdef WRITEBACK_LATENCY
  // ==========================================================================
  // Write-back latency
  // ==========================================================================

  // The step that leaves E0 in a non-stalled cycle is written back
  // WRITEBACK_DELAY non-stalled cycles later with its slot, parity and
  // first flag
  localparam int DELAY = `WRITEBACK_DELAY;

  logic       delay_valid_q  [DELAY];
  logic [3:0] delay_slot_q   [DELAY];
  logic       delay_parity_q [DELAY];
  logic       delay_first_q  [DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DELAY; i++)
        delay_valid_q[i] <= 1'b0;
    end else if (!stall) begin
      delay_valid_q[0] <= e0_valid;
      for (int i = 1; i < DELAY; i++)
        delay_valid_q[i] <= delay_valid_q[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      delay_slot_q[0]   <= e0_slot;
      delay_parity_q[0] <= e0_parity;
      delay_first_q[0]  <= e0_first;
      for (int i = 1; i < DELAY; i++) begin
        delay_slot_q[i]   <= delay_slot_q[i - 1];
        delay_parity_q[i] <= delay_parity_q[i - 1];
        delay_first_q[i]  <= delay_first_q[i - 1];
      end
    end
  end

  always @* begin
    if (rst_n) begin
      writeback_on_time: assert (writeback_valid == delay_valid_q[DELAY - 1]);
      if (writeback_valid) begin
        writeback_slot_kept:   assert (writeback_slot == delay_slot_q[DELAY - 1]);
        writeback_parity_kept: assert (writeback_parity == delay_parity_q[DELAY - 1]);
        writeback_first_kept:  assert (writeback_first == delay_first_q[DELAY - 1]);
      end
    end
  end
`endif

`ifdef SLOT_GAP
  // ==========================================================================
  // Gap between steps of one slot
  // ==========================================================================

  // Non-stalled cycles since slot SLOT last stood at E0. A step that is not
  // its ray's first must follow the one before it within 13 such cycles.
  logic [3:0] since_q;
  logic       seen_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_q <= 4'd0;
      seen_q  <= 1'b0;
    end else if (!stall) begin
      if (e0_valid && e0_slot == 4'(`SLOT)) begin
        since_q <= 4'd0;
        seen_q  <= 1'b1;
      end else if (since_q != 4'd15) begin
        since_q <= since_q + 4'd1;
      end
    end
  end

  always @* begin
    if (rst_n && !stall && e0_valid && e0_slot == 4'(`SLOT) && !e0_first && seen_q)
      slot_gap_within_13: assert (since_q <= 4'd12);
  end
`endif

`ifdef LAUNCH_UPDATE
  // ==========================================================================
  // Launch and update writes of one slot
  // ==========================================================================

  // These nets are joined to u_loop's own nets of the same names by the
  // proof's script after flatten, because Yosys reads no hierarchical names
  logic [RAYS-1:0] write_launch;
  logic [RAYS-1:0] write_update;
  logic            e5_valid;
  logic [3:0]      e5_slot;

  always @* begin
`ifdef LAUNCH_AT_E5
    launch_apart_from_e5: assert ((write_launch & (RAYS'(e5_valid) << e5_slot)) == '0);
`else
    launch_apart_from_update: assert ((write_launch & write_update) == '0);
`endif
  end
`endif

endmodule
