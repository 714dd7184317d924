// ============================================================================
// orkney_view.sv              Pose holding, frame start and frame constants
// ============================================================================

module orkney_view (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        status_rst_n,
  input  logic        pose_clear,

  input  logic [95:0] pose_data,
  input  logic        pose_valid,
  output logic        pose_ready,

  input  logic        ctrl_enable,
  input  logic        repeat_command,
  input  logic        lite_ready,
  input  logic [15:0] focal,
  input  logic [15:0] inverse_focal,
  input  logic [15:0] pitch_gain,
  input  logic [15:0] column_step,
  input  logic [15:0] eye_offset,
  input  logic [3:0]  range_start_shift,
  input  logic [15:0] range_limit,
  input  logic [10:0] step_limit,
  input  logic [31:0] shade,

  input  logic        frame_end,
  output logic        frame_start,
  output logic        busy,
  output logic        pose_held,
  output logic        repeat_held,
  output logic [11:0] pose_id,

  output logic        constants_valid,
  output logic        constants_ready,
  input  logic [3:0]  config_index,
  output logic [47:0] config_data,
  output logic [15:0] cosine,
  output logic [15:0] sine,
  output logic [31:0] column_x_step,
  output logic [31:0] column_y_step
);

  // ==========================================================================
  // Pose holding register
  // ==========================================================================

  logic        core_active_q;
  logic [95:0] pose_hold_q;
  logic        pose_held_q;
  logic        repeat_held_q;
  logic        repeat_seen_q;
  logic        busy_q;
  logic        repeat_rise;

  assign pose_ready  = core_active_q & ~pose_held_q;
  assign repeat_rise = repeat_command & ~repeat_seen_q;

  // A held pose goes before a held repeat, which then renders that pose again
  assign frame_start = ctrl_enable & (pose_held_q | repeat_held_q) & ~busy_q & lite_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_active_q <= 1'b0;
      repeat_seen_q <= 1'b0;
    end else begin
      core_active_q <= 1'b1;
      repeat_seen_q <= repeat_command;
    end
  end

  // STATUS sources, and the pose that a frame start in the two cycles before
  // they clear can still copy
  always_ff @(posedge clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      pose_hold_q   <= '0;
      pose_held_q   <= 1'b0;
      repeat_held_q <= 1'b0;
      busy_q        <= 1'b0;
    end else begin
      if (pose_valid && pose_ready) begin
        pose_hold_q <= pose_data;
        pose_held_q <= 1'b1;
      end else if (frame_start) begin
        pose_held_q <= 1'b0;
      end

      if (repeat_rise && !repeat_held_q) begin
        repeat_held_q <= 1'b1;
      end else if (frame_start && !pose_held_q) begin
        repeat_held_q <= 1'b0;
      end

      if (frame_start) begin
        busy_q <= 1'b1;
      end else if (frame_end) begin
        busy_q <= 1'b0;
      end
    end
  end

  assign busy        = busy_q;
  assign pose_held   = pose_held_q;
  assign repeat_held = repeat_held_q;

  // ==========================================================================
  // Frame copy
  // ==========================================================================

  logic [95:0] frame_pose_q;
  logic [15:0] focal_q;
  logic [15:0] inverse_focal_q;
  logic [15:0] pitch_gain_q;
  logic [15:0] column_step_q;
  logic [15:0] eye_offset_q;
  logic [3:0]  range_start_shift_q;
  logic [15:0] range_limit_q;
  logic [10:0] step_limit_q;
  logic [31:0] shade_q;
  logic [10:0] step_limit_mapped;

  // Zero and values over 1,024 mean 1,024
  assign step_limit_mapped = (step_limit == 11'd0 || step_limit > 11'd1024) ? 11'd1024 : step_limit;

  // The last pose stays through rst_n alone, for CMD.REPEAT
  always_ff @(posedge clk) begin
    if (pose_clear) begin
      frame_pose_q <= '0;
    end else if (frame_start && pose_held_q) begin
      frame_pose_q <= pose_hold_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      focal_q             <= '0;
      inverse_focal_q     <= '0;
      pitch_gain_q        <= '0;
      column_step_q       <= '0;
      eye_offset_q        <= '0;
      range_start_shift_q <= '0;
      range_limit_q       <= '0;
      step_limit_q        <= '0;
      shade_q             <= '0;
    end else if (frame_start) begin
      focal_q             <= focal;
      inverse_focal_q     <= inverse_focal;
      pitch_gain_q        <= pitch_gain;
      column_step_q       <= column_step;
      eye_offset_q        <= eye_offset;
      range_start_shift_q <= range_start_shift;
      range_limit_q       <= range_limit;
      step_limit_q        <= step_limit_mapped;
      shade_q             <= shade;
    end
  end

  logic [15:0] pose_yaw;
  logic [15:0] pose_pitch;
  logic [15:0] pose_x;
  logic [15:0] pose_y;
  logic [19:0] pose_height;

  assign pose_yaw    = frame_pose_q[15:0];
  assign pose_pitch  = frame_pose_q[31:16];
  assign pose_x      = frame_pose_q[47:32];
  assign pose_y      = frame_pose_q[63:48];
  assign pose_height = frame_pose_q[83:64];
  assign pose_id     = frame_pose_q[95:84];

  // ==========================================================================
  // Sine and cosine
  // ==========================================================================

  logic cordic_start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_start_q <= 1'b0;
    end else begin
      cordic_start_q <= frame_start;
    end
  end

  orkney_cordic u_cordic (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (cordic_start_q),
    .angle  (pose_yaw),
    .cosine (cosine),
    .sine   (sine)
  );

  // ==========================================================================
  // Products
  // ==========================================================================

  localparam logic [2:0] OP_CENTRE      = 3'd0;
  localparam logic [2:0] OP_FOCAL       = 3'd1;
  localparam logic [2:0] OP_SLOPE       = 3'd2;
  localparam logic [2:0] OP_OFFSET_X    = 3'd3;
  localparam logic [2:0] OP_OFFSET_Y    = 3'd4;
  localparam logic [2:0] OP_STEP_X      = 3'd5;
  localparam logic [2:0] OP_STEP_Y      = 3'd6;

  logic [2:0]         operation_q;
  logic               launch_q;
  logic               valid_q;
  logic               ready_q;
  logic signed [20:0] multiplicand;
  logic        [15:0] multiplier;
  logic signed [36:0] product;
  logic               product_done;
  logic signed [16:0] cosine_negated;
  logic signed [12:0] centre_negated;

  logic signed [11:0] centre_q;
  logic        [35:0] focal_height_q;
  logic signed [23:0] slope_start_q;
  logic signed [19:0] offset_x_q;
  logic signed [19:0] offset_y_q;
  logic signed [31:0] step_x_q;
  logic signed [31:0] step_y_q;

  assign cosine_negated = -17'(signed'(cosine));
  assign centre_negated = -13'(centre_q);

  // The yaw products come after three others, by which time the CORDIC,
  // 18 cycles long, has finished.
  always_comb begin
    case (operation_q)
      OP_CENTRE: begin
        multiplicand = 21'(signed'(pose_pitch));
        multiplier   = pitch_gain_q;
      end
      OP_FOCAL: begin
        multiplicand = signed'({1'b0, pose_height});
        multiplier   = focal_q;
      end
      OP_SLOPE: begin
        multiplicand = 21'(centre_negated);
        multiplier   = inverse_focal_q;
      end
      OP_OFFSET_X: begin
        multiplicand = 21'(signed'(sine));
        multiplier   = eye_offset_q;
      end
      OP_OFFSET_Y: begin
        multiplicand = 21'(cosine_negated);
        multiplier   = eye_offset_q;
      end
      OP_STEP_X: begin
        multiplicand = 21'(signed'(sine));
        multiplier   = column_step_q;
      end
      default: begin
        multiplicand = 21'(cosine_negated);
        multiplier   = column_step_q;
      end
    endcase
  end

  orkney_multiplier u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (launch_q),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .product      (product),
    .done         (product_done)
  );

  // ==========================================================================
  // Saturation
  // ==========================================================================

  logic signed [21:0] centre_sum;
  logic signed [11:0] centre_saturated;
  logic signed [23:0] slope_saturated;

  assign centre_sum = 22'sd512 - 22'(signed'(product[36:16]));

  always_comb begin
    if (centre_sum > 22'sd2047) begin
      centre_saturated = 12'sd2047;
    end else if (centre_sum < -22'sd2048) begin
      centre_saturated = -12'sd2048;
    end else begin
      centre_saturated = centre_sum[11:0];
    end
  end

  always_comb begin
    if (product > 37'sd8388607) begin
      slope_saturated = 24'sd8388607;
    end else if (product < -37'sd8388608) begin
      slope_saturated = -24'sd8388608;
    end else begin
      slope_saturated = product[23:0];
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operation_q    <= OP_CENTRE;
      launch_q       <= 1'b0;
      valid_q        <= 1'b0;
      ready_q        <= 1'b0;
      centre_q       <= '0;
      focal_height_q <= '0;
      slope_start_q  <= '0;
      offset_x_q     <= '0;
      offset_y_q     <= '0;
      step_x_q       <= '0;
      step_y_q       <= '0;
    end else begin
      launch_q <= frame_start | (product_done & operation_q != OP_STEP_Y);
      ready_q  <= product_done & operation_q == OP_STEP_Y;

      if (frame_start) begin
        operation_q <= OP_CENTRE;
        valid_q     <= 1'b0;
      end else if (product_done) begin
        operation_q <= operation_q + 3'd1;
        case (operation_q)
          OP_CENTRE:   centre_q       <= centre_saturated;
          OP_FOCAL:    focal_height_q <= product[35:0];
          OP_SLOPE:    slope_start_q  <= slope_saturated;
          OP_OFFSET_X: offset_x_q     <= product[31:12];
          OP_OFFSET_Y: offset_y_q     <= product[31:12];
          OP_STEP_X:   step_x_q       <= product[31:0];
          default: begin
            step_y_q <= product[31:0];
            valid_q  <= 1'b1;
          end
        endcase
      end
    end
  end

  assign constants_valid = valid_q;
  assign constants_ready = ready_q;
  assign column_x_step   = step_x_q;
  assign column_y_step   = step_y_q;

  // ==========================================================================
  // Config beats
  // ==========================================================================

  logic signed [25:0] origin_x;
  logic signed [25:0] origin_y;
  logic signed [25:0] origin_q [4];

  // Index 0 to 3 give x0 and y0 of each eye. They are registered, because
  // the refill sequencer selects a config beat by its count in the cycle
  // that launches it; pose and offsets are settled long before the config
  // beats start.
  assign origin_x = signed'({2'b00, pose_x, 8'd0});
  assign origin_y = signed'({2'b00, pose_y, 8'd0});

  always_ff @(posedge clk) begin
    origin_q[0] <= origin_x - 26'(offset_x_q);
    origin_q[1] <= origin_y - 26'(offset_y_q);
    origin_q[2] <= origin_x + 26'(offset_x_q);
    origin_q[3] <= origin_y + 26'(offset_y_q);
  end

  always_comb begin
    case (config_index)
      4'd0,
      4'd1,
      4'd2,
      4'd3:    config_data = 48'(origin_q[config_index[1:0]]);
      4'd4:    config_data = {4'd0, centre_q, 12'd0, pose_height};
      4'd5:    config_data = {16'd0, inverse_focal_q, focal_q};
      4'd6:    config_data = {12'd0, focal_height_q};
      4'd7:    config_data = 48'(slope_start_q);
      4'd8:    config_data = {17'd0, step_limit_q, range_limit_q, range_start_shift_q};
      default: config_data = {16'd0, shade_q};
    endcase
  end

endmodule
