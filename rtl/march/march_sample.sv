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
  input  logic [2:0]   e0_long_exponent,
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
  logic [5:0]          e1_weight_y;
  logic [1:0]          e1_corner_parity;
  logic                e1_half       [4];
  logic [6:0]          e1_weight_bank[4];
  logic [2:0]          e1_long_exponent;
  logic [127:0]        e1_rdata;

  logic                e2_valid;
  logic [3:0]          e2_slot;
  logic [23:0]         e2_slope;
  logic [15:0]         e2_depth;
  logic                e2_first;
  logic                e2_parity;
  logic [1:0]          e2_corner_parity;
  logic [6:0]          e2_weight_row_even;
  logic [6:0]          e2_weight_row_odd;
  logic [15:0]         e2_block_max;
  logic [2:0]          e2_long_exponent;
  logic signed [31:0]  e2_product_low;
  logic signed [31:0]  e2_product_high;
  logic [21:0]         e2_row_even;
  logic [21:0]         e2_row_odd;
  logic [16:0]         e2_sum_x_even;
  logic [16:0]         e2_sum_x_odd;
  logic [16:0]         e2_sum_y_even;
  logic [16:0]         e2_sum_y_odd;

  logic                e3_valid;
  logic [3:0]          e3_slot;
  logic [15:0]         e3_depth;
  logic                e3_first;
  logic                e3_parity;
  logic [15:0]         e3_block_max;
  logic [2:0]          e3_long_exponent;
  logic signed [28:0]  e3_ray;
  logic signed [28:0]  e3_far;
  logic [27:0]         e3_height_even;
  logic [27:0]         e3_height_odd;
  logic signed [17:0]  e3_gradient_x;
  logic signed [17:0]  e3_gradient_y;

  logic [6:0]          weight_x_low;
  logic [6:0]          weight_x_high;
  logic [6:0]          weight_y_low;
  logic [6:0]          weight_y_high;
  logic [15:0]         post       [4];
  logic [22:0]         row_term   [4];
  logic [27:0]         height_sum;
  logic signed [37:0]  clear_sum;
  logic signed [40:0]  ray_sum;
  logic signed [40:0]  far_sum;
  logic signed [18:0]  drop;
  logic signed [28:0]  clear;
  logic [27:0]         clear_scaled;
  logic [2:0]          exponent;

  // ==========================================================================
  // E1 bank capture and bank weights
  // ==========================================================================

  // Each lerp is split into per-bank weights, a (64 - f) + b f, so the
  // weight of bank b is known from the corner parity before its data is.
  // Both lerps then need no bank mux in front of the multiplies.
  assign weight_x_low  = 7'd64 - {1'b0, e0_weight_x};
  assign weight_x_high = {1'b0, e0_weight_x};

  always_ff @(posedge clk) begin
    if (!stall) begin
      e1_rdata         <= bank_rdata;
      e1_slot          <= e0_slot;
      e1_slope         <= e0_slope;
      e1_depth         <= e0_depth;
      e1_first         <= e0_first;
      e1_parity        <= e0_parity;
      e1_weight_y      <= e0_weight_y;
      e1_corner_parity <= e0_corner_parity;
      e1_block         <= e0_block;
      e1_long_exponent <= e0_long_exponent;
      for (int b = 0; b < 4; b++) begin
        e1_half[b]        <= e0_half[b % 2];
        e1_weight_bank[b] <= ((b % 2) == int'(e0_corner_parity[0])) ? weight_x_low : weight_x_high;
      end
    end
  end

  // ==========================================================================
  // E2 lerps along x, gradient sums
  // ==========================================================================

  // Bank b holds parity (y[0], x[0]) = (b[1], b[0]). The two banks of even x
  // and of odd x each have their own half-word select.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      post[b]     = e1_half[b] ? e1_rdata[32 * b + 16 +: 16] : e1_rdata[32 * b +: 16];
      row_term[b] = post[b] * e1_weight_bank[b];
    end
  end

  assign weight_y_low  = 7'd64 - {1'b0, e1_weight_y};
  assign weight_y_high = {1'b0, e1_weight_y};

  always_ff @(posedge clk) begin
    if (!stall) begin
      e2_slot            <= e1_slot;
      e2_slope           <= e1_slope;
      e2_depth           <= e1_depth;
      e2_first           <= e1_first;
      e2_parity          <= e1_parity;
      e2_corner_parity   <= e1_corner_parity;
      e2_weight_row_even <= e1_corner_parity[1] ? weight_y_high : weight_y_low;
      e2_weight_row_odd  <= e1_corner_parity[1] ? weight_y_low  : weight_y_high;
      e2_block_max       <= block_max;
      e2_long_exponent   <= e1_long_exponent;
      e2_product_low     <= $signed(e1_slope) * $signed({1'b0, e1_depth[7:0]});
      e2_product_high    <= $signed(e1_slope) * $signed({1'b0, e1_depth[15:8]});
      e2_row_even        <= 22'(row_term[0] + row_term[1]);
      e2_row_odd         <= 22'(row_term[2] + row_term[3]);
      e2_sum_x_even      <= {1'b0, post[0]} + {1'b0, post[2]};
      e2_sum_x_odd       <= {1'b0, post[1]} + {1'b0, post[3]};
      e2_sum_y_even      <= {1'b0, post[0]} + {1'b0, post[1]};
      e2_sum_y_odd       <= {1'b0, post[2]} + {1'b0, post[3]};
    end
  end

  // ==========================================================================
  // E3 row products, ray height, gradients
  // ==========================================================================

  // The slope product S * r is formed in two halves of r at E2 and summed
  // here. far is the ray height 8 posts on. Its drop is added above bit 12,
  // so the shift of the sum equals the ray height plus the drop.
  assign drop       = e2_slope[23] ? 19'($signed(e2_slope) >>> 5) : 19'd0;
  assign ray_sum    = $signed({9'd0, cfg_eye_height, 12'd0})
                    + 41'(e2_product_low)
                    + (41'(e2_product_high) <<< 8);
  assign far_sum    = ray_sum + (41'(drop) <<< 12);

  always_ff @(posedge clk) begin
    if (!stall) begin
      e3_slot        <= e2_slot;
      e3_depth       <= e2_depth;
      e3_first       <= e2_first;
      e3_parity      <= e2_parity;
      e3_block_max   <= e2_block_max;
      e3_long_exponent <= e2_long_exponent;
      e3_ray         <= ray_sum[40:12];
      e3_far         <= far_sum[40:12];
      e3_height_even <= e2_row_even * e2_weight_row_even;
      e3_height_odd  <= e2_row_odd * e2_weight_row_odd;
      e3_gradient_x  <= e2_corner_parity[0] ? $signed({1'b0, e2_sum_x_even}) - $signed({1'b0, e2_sum_x_odd})
                                            : $signed({1'b0, e2_sum_x_odd})  - $signed({1'b0, e2_sum_x_even});
      e3_gradient_y  <= e2_corner_parity[1] ? $signed({1'b0, e2_sum_y_even}) - $signed({1'b0, e2_sum_y_odd})
                                            : $signed({1'b0, e2_sum_y_odd})  - $signed({1'b0, e2_sum_y_even});
    end
  end

  // ==========================================================================
  // E4 lerp along y, clearance and exponent
  // ==========================================================================

  // The clearance ray - floor(sum / 256) is taken from the two row products
  // in one sum, as floor((256 ray - sum + 255) / 256), so it does not wait
  // for the sample height.
  assign height_sum   = e3_height_even + e3_height_odd;
  assign clear_sum    = (38'(e3_ray) <<< 8)
                      - $signed({10'd0, e3_height_even})
                      - $signed({10'd0, e3_height_odd})
                      + 38'sd255;
  assign clear        = clear_sum[36:8];
  assign clear_scaled = clear[27:0] >> cfg_clear_shift;

  // Above the block maximum the ray takes its long step, else the
  // clearance over the sample sets the exponent.
  always_comb begin
    if (e3_far > $signed({9'd0, e3_block_max, 4'd0})) begin
      exponent = e3_long_exponent;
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
      e4_height     <= height_sum[27:8];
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
