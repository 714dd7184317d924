// ============================================================================
// march_loop.sv               Ray context array, issue and step update
// ============================================================================

module march_loop #(
  parameter int RAYS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stall,
  input  logic [23:0]  cfg_slope_start,
  input  logic [3:0]   cfg_range_start_shift,
  input  logic [15:0]  cfg_range_limit,
  input  logic [10:0]  cfg_step_limit,
  // launch queue head
  input  logic         launch_valid,
  output logic         launch_take,
  input  logic [25:0]  launch_x,
  input  logic [25:0]  launch_y,
  input  logic [5:0]   launch_corner_x,
  input  logic [5:0]   launch_corner_y,
  input  logic         launch_outside,
  input  logic [15:0]  launch_dx,
  input  logic [15:0]  launch_dy,
  input  logic         launch_eye,
  input  logic [10:0]  launch_column,
  // bank read port A
  output logic [3:0]   bank_read,
  output logic [35:0]  bank_addr,
  // issued step, read in the cycle after E0
  output logic         e0_valid,
  output logic [3:0]   e0_slot,
  output logic [23:0]  e0_slope,
  output logic [15:0]  e0_depth,
  output logic         e0_first,
  output logic         e0_parity,
  output logic [5:0]   e0_weight_x,
  output logic [5:0]   e0_weight_y,
  output logic [1:0]   e0_corner_parity,
  output logic [1:0]   e0_half,
  output logic [5:0]   e0_block,
  output logic [2:0]   e0_long_exponent,
  // step exponent
  input  logic         e4_valid,
  input  logic [3:0]   e4_slot,
  input  logic [2:0]   e4_exponent,
  // ray end and identity, to the occlusion unit
  output logic         e5_last,
  output logic         e5_eye,
  output logic [10:0]  e5_column,
  // slope write-back
  input  logic         writeback_valid,
  input  logic [3:0]   writeback_slot,
  input  logic         writeback_parity,
  input  logic         writeback_first,
  input  logic         writeback_raise,
  input  logic         writeback_full,
  input  logic [23:0]  writeback_slope
);

  localparam int INDEX_BITS = $clog2(RAYS);

  // ==========================================================================
  // Ray context array
  // ==========================================================================

  logic [RAYS-1:0] occupied_q;
  logic [RAYS-1:0] ready_q;
  logic [25:0]     slot_x_q         [RAYS];
  logic [25:0]     slot_y_q         [RAYS];
  logic [15:0]     slot_dx_q        [RAYS];
  logic [15:0]     slot_dy_q        [RAYS];
  logic [15:0]     slot_depth_q     [RAYS];
  logic [9:0]      slot_step_q      [RAYS];
  logic [5:0]      slot_corner_x_q  [RAYS];
  logic [5:0]      slot_corner_y_q  [RAYS];
  logic            slot_outside_q   [RAYS];
  logic [1:0]      slot_reach_q     [RAYS];
  logic            slot_eye_q       [RAYS];
  logic [10:0]     slot_column_q    [RAYS];
  logic [23:0]     slot_slope_even_q[RAYS];
  logic [23:0]     slot_slope_odd_q [RAYS];
  logic            slot_full_even_q [RAYS];
  logic            slot_full_odd_q  [RAYS];

  logic [3:0]      last_issue_q;
  logic            pick_valid;
  logic [3:0]      pick_slot;
  logic [INDEX_BITS-1:0] address_index;
  logic [INDEX_BITS-1:0] e0_index;
  logic [INDEX_BITS-1:0] e4_index;
  logic [5:0]      address_x;
  logic [5:0]      address_y;
  logic [4:0]      even_column;
  logic [4:0]      even_row;

  logic [9:0]      e0_step;

  logic [25:0]     step_x;
  logic [25:0]     step_y;
  logic [25:0]     step_dx;
  logic [25:0]     step_dy;
  logic [15:0]     step_depth;
  logic [9:0]      step_count;
  logic            step_full;
  logic [25:0]     next_x;
  logic [25:0]     next_y;
  logic [16:0]     next_depth;
  logic [10:0]     next_step;

  logic            e5_valid;
  logic [3:0]      e5_slot;
  logic [25:0]     e5_x;
  logic [25:0]     e5_y;
  logic [15:0]     e5_depth;
  logic [9:0]      e5_step;
  logic [5:0]      e5_corner_x;
  logic [5:0]      e5_corner_y;
  logic            e5_outside;
  logic            e5_end;

  logic            refill;
  logic            free_launch;
  logic [3:0]      free_slot;
  logic [RAYS-1:0] write_launch;
  logic [RAYS-1:0] write_update;
  logic [15:0]     start_depth;
  logic [15:0]     launch_dx_size;
  logic [15:0]     launch_dy_size;
  logic [15:0]     launch_size;
  logic [1:0]      launch_reach;

  // ==========================================================================
  // Issue
  // ==========================================================================

  // Rotation from the slot after the last one issued. A slot is ready from
  // its E6 write until it issues, so its steps are at least 7 cycles apart.
  always_comb begin
    pick_valid = |ready_q;
    pick_slot  = 4'd0;
    for (int s = RAYS - 1; s >= 0; s--) begin
      if (ready_q[s]) begin
        pick_slot = 4'(s);
      end
    end
    for (int s = RAYS - 1; s >= 0; s--) begin
      if (ready_q[s] && 4'(s) > last_issue_q) begin
        pick_slot = 4'(s);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e0_valid     <= 1'b0;
      last_issue_q <= 4'd0;
    end else if (!stall) begin
      e0_valid <= pick_valid;
      if (pick_valid) begin
        last_issue_q <= pick_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      e0_slot <= pick_slot;
    end
  end

  // ==========================================================================
  // Bank addresses
  // ==========================================================================

  // A frozen cycle presents the address of the step held at E0 again, so
  // the SRAM output is still that step's when E1 captures it.
  assign address_index = stall ? e0_slot[INDEX_BITS-1:0] : pick_slot[INDEX_BITS-1:0];
  assign bank_read    = {4{stall ? e0_valid : pick_valid}};
  assign address_x    = slot_corner_x_q[address_index];
  assign address_y    = slot_corner_y_q[address_index];
  assign even_column  = address_x[5:1] + {4'd0, address_x[0]};
  assign even_row     = address_y[5:1] + {4'd0, address_y[0]};

  assign bank_addr[8:0]   = {even_row,        even_column[4:1]};
  assign bank_addr[17:9]  = {even_row,        address_x[5:2]};
  assign bank_addr[26:18] = {address_y[5:1],  even_column[4:1]};
  assign bank_addr[35:27] = {address_y[5:1],  address_x[5:2]};

  // ==========================================================================
  // Slot read after E0
  // ==========================================================================

  // Steps 0 and 1 take S0. Every later step reads the register that step
  // k - 2 wrote, which no write-back of an earlier ray in the slot can
  // follow, so the slot keeps no generation bit.
  assign e0_index         = e0_slot[INDEX_BITS-1:0];
  assign e0_step          = slot_step_q[e0_index];
  assign e0_first         = (e0_step == 10'd0);
  assign e0_parity        = e0_step[0];
  assign e0_slope         = (e0_step[9:1] == 9'd0) ? cfg_slope_start :
                            (e0_parity ? slot_slope_odd_q[e0_index] : slot_slope_even_q[e0_index]);
  assign e0_depth         = slot_depth_q[e0_index];
  assign e0_weight_x      = slot_x_q[e0_index][17:12];
  assign e0_weight_y      = slot_y_q[e0_index][17:12];
  assign e0_corner_parity = {slot_corner_y_q[e0_index][0], slot_corner_x_q[e0_index][0]};
  assign e0_half          = {slot_corner_x_q[e0_index][1],
                             slot_corner_x_q[e0_index][1] ^ slot_corner_x_q[e0_index][0]};
  assign e0_block         = {slot_corner_y_q[e0_index][5:3], slot_corner_x_q[e0_index][5:3]};
  assign e0_long_exponent = 3'd5 + {1'b0, slot_reach_q[e0_index]};

  // ==========================================================================
  // E5 position, depth and end
  // ==========================================================================

  // The window test of the new position waits for the footprint at E6,
  // where it joins the other end conditions.
  assign e4_index   = e4_slot[INDEX_BITS-1:0];
  assign step_x     = slot_x_q[e4_index];
  assign step_y     = slot_y_q[e4_index];
  assign step_dx    = {{10{slot_dx_q[e4_index][15]}}, slot_dx_q[e4_index]};
  assign step_dy    = {{10{slot_dy_q[e4_index][15]}}, slot_dy_q[e4_index]};
  assign step_depth = slot_depth_q[e4_index];
  assign step_count = slot_step_q[e4_index];
  assign step_full  = (step_count[9:1] != 9'd0) &
                      (step_count[0] ? slot_full_odd_q[e4_index] : slot_full_even_q[e4_index]);

  assign next_x     = step_x + (step_dx << e4_exponent);
  assign next_y     = step_y + (step_dy << e4_exponent);
  assign next_depth = {1'b0, step_depth} + (17'd1 << e4_exponent);
  assign next_step  = {1'b0, step_count} + 11'd1;

  always_ff @(posedge clk) begin
    if (!stall) begin
      e5_slot   <= e4_slot;
      e5_x      <= next_x;
      e5_y      <= next_y;
      e5_depth  <= next_depth[15:0];
      e5_step   <= next_step[9:0];
      e5_eye    <= slot_eye_q[e4_index];
      e5_column <= slot_column_q[e4_index];
      e5_end    <= (next_step == cfg_step_limit)
                 | (next_depth >= {1'b0, cfg_range_limit})
                 | slot_outside_q[e4_index]
                 | step_full;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e5_valid <= 1'b0;
    end else if (!stall) begin
      e5_valid <= e4_valid;
    end
  end

  // ==========================================================================
  // E6 slot write and refill
  // ==========================================================================

  march_footprint u_footprint (
    .integer_x  (e5_x[25:18]),
    .integer_y  (e5_y[25:18]),
    .corner_x   (e5_corner_x),
    .corner_y   (e5_corner_y),
    .outside    (e5_outside)
  );

  assign e5_last = e5_end | e5_outside;

  // A ray that ends takes the queue head at its E6 with no bubble. A free
  // slot takes the head in any other cycle.
  always_comb begin
    free_slot = 4'd0;
    for (int s = RAYS - 1; s >= 0; s--) begin
      if (!occupied_q[s]) begin
        free_slot = 4'(s);
      end
    end
  end

  assign refill      = e5_valid & e5_last & launch_valid;
  assign free_launch = launch_valid & ~(e5_valid & e5_last) & ~(&occupied_q);
  assign launch_take = ~stall & (refill | free_launch);
  assign start_depth = 16'd1 << cfg_range_start_shift;

  // Long step reach
  // A step past the block maximum may move at most 7 posts along an axis,
  // so the dilated map still bounds every footprint that it passes. The
  // reach selects 8, 4 or 2 posts of depth for directions up to 7/8, 7/4
  // and 2 posts per post of depth. -32768 has no positive magnitude in 16
  // bits and takes the shortest reach through the wrapped value.
  assign launch_dx_size = launch_dx[15] ? 16'(-launch_dx) : launch_dx;
  assign launch_dy_size = launch_dy[15] ? 16'(-launch_dy) : launch_dy;
  assign launch_size    = (launch_dx_size > launch_dy_size) ? launch_dx_size : launch_dy_size;
  assign launch_reach   = (launch_size[15] || launch_size > 16'd28672) ? 2'd0 :
                          (launch_size > 16'd14336)                    ? 2'd1 : 2'd2;

  always_comb begin
    for (int s = 0; s < RAYS; s++) begin
      write_launch[s] = (refill & (e5_slot == 4'(s))) | (free_launch & (free_slot == 4'(s)));
      write_update[s] = e5_valid & ~e5_last & (e5_slot == 4'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int s = 0; s < RAYS; s++) begin
        if (write_launch[s]) begin
          slot_x_q[s]        <= launch_x;
          slot_y_q[s]        <= launch_y;
          slot_dx_q[s]       <= launch_dx;
          slot_dy_q[s]       <= launch_dy;
          slot_depth_q[s]    <= start_depth;
          slot_step_q[s]     <= 10'd0;
          slot_corner_x_q[s] <= launch_corner_x;
          slot_corner_y_q[s] <= launch_corner_y;
          slot_outside_q[s]  <= launch_outside;
          slot_reach_q[s]    <= launch_reach;
          slot_eye_q[s]      <= launch_eye;
          slot_column_q[s]   <= launch_column;
        end else if (write_update[s]) begin
          slot_x_q[s]        <= e5_x;
          slot_y_q[s]        <= e5_y;
          slot_depth_q[s]    <= e5_depth;
          slot_step_q[s]     <= e5_step;
          slot_corner_x_q[s] <= e5_corner_x;
          slot_corner_y_q[s] <= e5_corner_y;
          slot_outside_q[s]  <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied_q <= '0;
      ready_q    <= '0;
    end else if (!stall) begin
      for (int s = 0; s < RAYS; s++) begin
        if (write_launch[s]) begin
          occupied_q[s] <= 1'b1;
          ready_q[s]    <= 1'b1;
        end else if (write_update[s]) begin
          ready_q[s] <= 1'b1;
        end else if (e5_valid && e5_last && e5_slot == 4'(s)) begin
          occupied_q[s] <= 1'b0;
        end else if (pick_valid && pick_slot == 4'(s)) begin
          ready_q[s] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Slope write-back
  // ==========================================================================

  // A step that leaves the horizon where it was copies the slope of the
  // step before it, which is S0 before the first step.
  always_ff @(posedge clk) begin
    if (!stall && writeback_valid) begin
      for (int s = 0; s < RAYS; s++) begin
        if (writeback_slot == 4'(s)) begin
          if (writeback_parity) begin
            slot_slope_odd_q[s] <= writeback_raise ? writeback_slope : slot_slope_even_q[s];
            slot_full_odd_q[s]  <= writeback_full;
          end else begin
            slot_slope_even_q[s] <= writeback_raise ? writeback_slope :
                                    (writeback_first ? cfg_slope_start : slot_slope_odd_q[s]);
            slot_full_even_q[s]  <= writeback_full;
          end
        end
      end
    end
  end

endmodule
