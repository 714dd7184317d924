// ============================================================================
// orkney_cordic.sv            Sine and cosine of the yaw, 16-step CORDIC
// ============================================================================

module orkney_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] angle,
  output logic [15:0] cosine,
  output logic [15:0] sine
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Three guard bits lie below the s16.14 result, and 79,594 is 2^17 over
  // the gain of the 16 steps
  localparam logic signed [18:0] START_X   = 19'sd79594;
  localparam logic        [3:0]  LAST_STEP = 4'd15;

  function automatic logic signed [17:0] step_angle(input logic [3:0] step);
    case (step)
      4'd0:    step_angle = 18'sd65536;
      4'd1:    step_angle = 18'sd38688;
      4'd2:    step_angle = 18'sd20442;
      4'd3:    step_angle = 18'sd10377;
      4'd4:    step_angle = 18'sd5208;
      4'd5:    step_angle = 18'sd2607;
      4'd6:    step_angle = 18'sd1304;
      4'd7:    step_angle = 18'sd652;
      4'd8:    step_angle = 18'sd326;
      4'd9:    step_angle = 18'sd163;
      4'd10:   step_angle = 18'sd81;
      4'd11:   step_angle = 18'sd41;
      4'd12:   step_angle = 18'sd20;
      4'd13:   step_angle = 18'sd10;
      4'd14:   step_angle = 18'sd5;
      default: step_angle = 18'sd3;
    endcase
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      saturate16 = 16'h7FFF;
    end else if (value < -18'sd32768) begin
      saturate16 = 16'h8000;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  // ==========================================================================
  // Quadrant fold
  // ==========================================================================

  logic [15:0]        folded;
  logic signed [17:0] start_z;

  assign folded  = angle + 16'd8192;
  assign start_z = {$signed({1'b0, folded[13:0]}) - 15'sd8192, 3'd0};

  // ==========================================================================
  // Rotation
  // ==========================================================================

  logic signed [18:0] x_q;
  logic signed [18:0] y_q;
  logic signed [17:0] z_q;
  logic [1:0]         quadrant_q;
  logic [3:0]         step_q;
  logic               rotating_q;
  logic               finishing_q;
  logic signed [18:0] x_shifted;
  logic signed [18:0] y_shifted;

  assign x_shifted = x_q >>> step_q;
  assign y_shifted = y_q >>> step_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_q         <= '0;
      y_q         <= '0;
      z_q         <= '0;
      quadrant_q  <= '0;
      step_q      <= '0;
      rotating_q  <= 1'b0;
      finishing_q <= 1'b0;
    end else if (start) begin
      x_q         <= START_X;
      y_q         <= '0;
      z_q         <= start_z;
      quadrant_q  <= folded[15:14];
      step_q      <= '0;
      rotating_q  <= 1'b1;
      finishing_q <= 1'b0;
    end else begin
      finishing_q <= rotating_q && step_q == LAST_STEP;
      if (rotating_q) begin
        step_q <= step_q + 4'd1;
        if (step_q == LAST_STEP) begin
          rotating_q <= 1'b0;
        end
        if (!z_q[17]) begin
          x_q <= x_q - y_shifted;
          y_q <= y_q + x_shifted;
          z_q <= z_q - step_angle(step_q);
        end else begin
          x_q <= x_q + y_shifted;
          y_q <= y_q - x_shifted;
          z_q <= z_q + step_angle(step_q);
        end
      end
    end
  end

  // ==========================================================================
  // Rounding, quadrant and saturation
  // ==========================================================================

  logic signed [19:0] x_sum;
  logic signed [19:0] y_sum;
  logic signed [17:0] x_wide;
  logic signed [17:0] y_wide;
  logic [15:0]        cosine_q;
  logic [15:0]        sine_q;

  assign x_sum  = 20'(x_q) + 20'sd4;
  assign y_sum  = 20'(y_q) + 20'sd4;
  assign x_wide = 18'(x_sum >>> 3);
  assign y_wide = 18'(y_sum >>> 3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine_q <= '0;
      sine_q   <= '0;
    end else if (finishing_q) begin
      case (quadrant_q)
        2'd0: begin
          cosine_q <= saturate16(x_wide);
          sine_q   <= saturate16(y_wide);
        end
        2'd1: begin
          cosine_q <= saturate16(-y_wide);
          sine_q   <= saturate16(x_wide);
        end
        2'd2: begin
          cosine_q <= saturate16(-x_wide);
          sine_q   <= saturate16(-y_wide);
        end
        default: begin
          cosine_q <= saturate16(y_wide);
          sine_q   <= saturate16(-x_wide);
        end
      endcase
    end
  end

  assign cosine = cosine_q;
  assign sine   = sine_q;

endmodule
