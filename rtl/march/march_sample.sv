// ============================================================================
// march_sample.sv             Bilinear sample, clearance and step exponent
// ============================================================================

module march_sample (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stall,
  input  logic [19:0]  cfg_eye_height,
  input  logic [3:0]   cfg_clear_shift,
  // issued step
  input  logic         e0_valid,
  input  logic [3:0]   e0_slot,
  input  logic [23:0]  e0_slope,
  input  logic [15:0]  e0_depth,
  input  logic         e0_first,
  input  logic         e0_parity,
  input  logic [5:0]   e0_weight_x,
  input  logic [5:0]   e0_weight_y,
  input  logic [1:0]   e0_corner_parity,
  input  logic [1:0]   e0_half,
  input  logic [5:0]   e0_block,
  // banks and block map
  input  logic [127:0] bank_rdata,
  output logic [5:0]   e1_block,
  input  logic [15:0]  block_max,
  // step at E4
  output logic         e4_valid,
  output logic [3:0]   e4_slot,
  output logic         e4_first,
  output logic         e4_parity,
  output logic [2:0]   e4_exponent,
  output logic [19:0]  e4_height,
  output logic [15:0]  e4_depth,
  output logic [17:0]  e4_gradient_x,
  output logic [17:0]  e4_gradient_y
);

  logic                e1_valid;
  logic [3:0]          e1_slot;
  logic [23:0]         e1_slope;
  logic [15:0]         e1_depth;
  logic                e1_first;
  logic                e1_parity;
  logic [5:0]          e1_weight_x;
  logic [5:0]          e1_weight_y;
  logic [1:0]          e1_corner_parity;
  logic [1:0]          e1_half;
  logic signed [33:0]  e1_product;
  logic [127:0]        e1_rdata;

  logic                e2_valid;
  logic [3:0]          e2_slot;
  logic [23:0]         e2_slope;
  logic [15:0]         e2_depth;
  logic                e2_first;
  logic                e2_parity;
  logic [5:0]          e2_weight_y;
  logic [15:0]         e2_block_max;
  logic signed [36:0]  e2_product;
  logic signed [22:0]  e2_lerp_low;
  logic signed [22:0]  e2_lerp_high;
  logic signed [17:0]  e2_gradient_x;
  logic signed [17:0]  e2_gradient_y;

  logic                e3_valid;
  logic [3:0]          e3_slot;
  logic [15:0]         e3_depth;
  logic                e3_first;
  logic                e3_parity;
  logic [15:0]         e3_block_max;
  logic signed [18:0]  e3_drop;
  logic signed [28:0]  e3_ray;
  logic [19:0]         e3_height;
  logic signed [17:0]  e3_gradient_x;
  logic signed [17:0]  e3_gradient_y;

  logic [15:0]         post       [4];
  logic [15:0]         post_a;
  logic [15:0]         post_b;
  logic [15:0]         post_c;
  logic [15:0]         post_d;
  logic signed [16:0]  step_ab;
  logic signed [16:0]  step_cd;
  logic signed [22:0]  lerp_span;
  logic signed [28:0]  height_sum;
  logic signed [28:0]  far;
  logic signed [28:0]  clear;
  logic [27:0]         clear_scaled;
  logic [2:0]          exponent;

  // ==========================================================================
  // E1 bank capture and first slope product
  // ==========================================================================

  // The slope product S * r runs over three cycles, six bits of r at a time,
  // with the eye height added at the start. The last part has no bits below
  // 2^12, so E3 adds it after the shift and holds the ray height itself.
  always_ff @(posedge clk) begin
    if (!stall) begin
      e1_rdata         <= bank_rdata;
      e1_slot          <= e0_slot;
      e1_slope         <= e0_slope;
      e1_depth         <= e0_depth;
      e1_first         <= e0_first;
      e1_parity        <= e0_parity;
      e1_weight_x      <= e0_weight_x;
      e1_weight_y      <= e0_weight_y;
      e1_corner_parity <= e0_corner_parity;
      e1_half          <= e0_half;
      e1_block         <= e0_block;
      e1_product       <= $signed({2'b00, cfg_eye_height, 12'd0})
                        + $signed(e0_slope) * $signed({1'b0, e0_depth[5:0]});
    end
  end

  // ==========================================================================
  // E2 bank mux, lerps along x, gradients
  // ==========================================================================

  // Bank b holds parity (y[0], x[0]) = (b[1], b[0]). The two banks of even x
  // and of odd x each have their own half-word select.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      post[b] = e1_half[b % 2] ? e1_rdata[32 * b + 16 +: 16] : e1_rdata[32 * b +: 16];
    end
  end

  assign post_a  = post[e1_corner_parity];
  assign post_b  = post[e1_corner_parity ^ 2'b01];
  assign post_c  = post[e1_corner_parity ^ 2'b10];
  assign post_d  = post[e1_corner_parity ^ 2'b11];
  assign step_ab = $signed({1'b0, post_b}) - $signed({1'b0, post_a});
  assign step_cd = $signed({1'b0, post_d}) - $signed({1'b0, post_c});

  always_ff @(posedge clk) begin
    if (!stall) begin
      e2_slot       <= e1_slot;
      e2_slope      <= e1_slope;
      e2_depth      <= e1_depth;
      e2_first      <= e1_first;
      e2_parity     <= e1_parity;
      e2_weight_y   <= e1_weight_y;
      e2_block_max  <= block_max;
      e2_product    <= 37'(e1_product)
                     + (($signed(e1_slope) * $signed({1'b0, e1_depth[11:6]})) <<< 6);
      e2_lerp_low   <= $signed({1'b0, post_a, 6'd0}) + step_ab * $signed({1'b0, e1_weight_x});
      e2_lerp_high  <= $signed({1'b0, post_c, 6'd0}) + step_cd * $signed({1'b0, e1_weight_x});
      e2_gradient_x <= step_ab + step_cd;
      e2_gradient_y <= ($signed({1'b0, post_c}) - $signed({1'b0, post_a}))
                     + ($signed({1'b0, post_d}) - $signed({1'b0, post_b}));
    end
  end

  // ==========================================================================
  // E3 lerp along y, ray height
  // ==========================================================================

  assign lerp_span  = e2_lerp_high - e2_lerp_low;
  assign height_sum = (29'(e2_lerp_low) <<< 6) + lerp_span * $signed({1'b0, e2_weight_y});

  always_ff @(posedge clk) begin
    if (!stall) begin
      e3_slot       <= e2_slot;
      e3_depth      <= e2_depth;
      e3_first      <= e2_first;
      e3_parity     <= e2_parity;
      e3_block_max  <= e2_block_max;
      e3_drop       <= e2_slope[23] ? 19'($signed(e2_slope) >>> 5) : 19'd0;
      e3_ray        <= 29'(e2_product >>> 12)
                     + $signed(e2_slope) * $signed({1'b0, e2_depth[15:12]});
      e3_height     <= height_sum[27:8];
      e3_gradient_x <= e2_gradient_x;
      e3_gradient_y <= e2_gradient_y;
    end
  end

  // ==========================================================================
  // E4 clearance and exponent
  // ==========================================================================

  // far is the ray height 8 posts on. Above the block maximum it takes the
  // longest step, else the clearance over the sample sets the exponent.
  assign far          = e3_ray + 29'(e3_drop);
  assign clear        = e3_ray - $signed({9'd0, e3_height});
  assign clear_scaled = clear[27:0] >> cfg_clear_shift;

  always_comb begin
    if (far > $signed({9'd0, e3_block_max, 4'd0})) begin
      exponent = 3'd7;
    end else if (clear <= 0) begin
      exponent = 3'd0;
    end else if (clear_scaled[27:6] != 22'd0) begin
      exponent = 3'd6;
    end else if (clear_scaled[5]) begin
      exponent = 3'd5;
    end else if (clear_scaled[4]) begin
      exponent = 3'd4;
    end else if (clear_scaled[3]) begin
      exponent = 3'd3;
    end else if (clear_scaled[2]) begin
      exponent = 3'd2;
    end else if (clear_scaled[1]) begin
      exponent = 3'd1;
    end else begin
      exponent = 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      e4_slot       <= e3_slot;
      e4_first      <= e3_first;
      e4_parity     <= e3_parity;
      e4_exponent   <= exponent;
      e4_height     <= e3_height;
      e4_depth      <= e3_depth;
      e4_gradient_x <= e3_gradient_x;
      e4_gradient_y <= e3_gradient_y;
    end
  end

  // ==========================================================================
  // Valid bits
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
    end else if (!stall) begin
      e1_valid <= e0_valid;
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
      e4_valid <= e3_valid;
    end
  end

endmodule
