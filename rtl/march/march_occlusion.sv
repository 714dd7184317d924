// ============================================================================
// march_occlusion.sv          Projection, horizon, slope and shade
// ============================================================================
//
// Cycle budget, counted in edges from the step's E0. Step k + 2 issues 14
// edges after step k at the earliest, and its first slope product reads the
// slope register in the cycle after that edge, so edge 14 is the last one
// that can write it.
//
//   Edge   Work
//   4      step leaves the loop (sample, depth, gradients)
//   5      F * hs[9:0], light products
//   6      N = F * hs - Khe, light sum, last flag, eye and column joined
//   7      |N| >> 8, saturation, quotient bit 10, shade
//   8-12   quotient bits 9:8 to 1:0, two per cycle
//   9-13   q * G accumulated one cycle behind the quotient
//   13     candidate row, horizon update, fill outputs
//   14     slope sat24((q + 1) * G) written to the slot
//
// ============================================================================

module march_occlusion #(
  parameter int RAYS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stall,
  input  logic [15:0]  cfg_focal,
  input  logic [35:0]  cfg_focal_height,
  input  logic [11:0]  cfg_centre_row,
  input  logic [15:0]  cfg_inverse_focal,
  input  logic [7:0]   cfg_shade_base,
  input  logic [7:0]   cfg_light_x,
  input  logic [7:0]   cfg_light_y,
  input  logic [3:0]   cfg_fog_shift,
  // step at E4, and its end and identity at E5
  input  logic         e4_valid,
  input  logic [3:0]   e4_slot,
  input  logic         e4_first,
  input  logic         e4_parity,
  input  logic [19:0]  e4_height,
  input  logic [15:0]  e4_depth,
  input  logic [17:0]  e4_gradient_x,
  input  logic [17:0]  e4_gradient_y,
  input  logic         e5_last,
  input  logic         e5_eye,
  input  logic [10:0]  e5_column,
  // slope write-back at edge 14
  output logic         writeback_valid,
  output logic [3:0]   writeback_slot,
  output logic         writeback_parity,
  output logic         writeback_first,
  output logic         writeback_raise,
  output logic         writeback_full,
  output logic [23:0]  writeback_slope,
  // step result
  output logic         fill_valid,
  output logic [3:0]   fill_slot,
  output logic         fill_first,
  output logic         fill_last,
  output logic         fill_eye,
  output logic [10:0]  fill_column,
  output logic [10:0]  fill_horizon_old,
  output logic [10:0]  fill_horizon_new,
  output logic [7:0]   fill_shade
);

  localparam int FIRST = 5;
  localparam int LAST  = 13;

  // Step identity, carried from edge 5 to edge 13
  logic                valid_q   [FIRST:LAST];
  logic [3:0]          slot_q    [FIRST:LAST];
  logic                first_q   [FIRST:LAST];
  logic                parity_q  [FIRST:LAST];
  logic                last_q    [FIRST+1:LAST];
  logic                eye_q     [FIRST+1:LAST];
  logic [10:0]         column_q  [FIRST+1:LAST];
  logic [15:0]         depth_q   [FIRST:11];
  logic                sign_q    [7:13];
  logic                saturate_q[7:11];
  logic [7:0]          shade_q   [7:12];

  localparam int INDEX_BITS = $clog2(RAYS);

  logic [10:0]         horizon_q [RAYS];

  logic [25:0]         e5_product;
  logic [25:0]         high_product;
  logic [35:0]         focal_product;
  logic [9:0]          e5_height_high;
  logic signed [25:0]  e5_light_x;
  logic signed [25:0]  e5_light_y;
  logic signed [36:0]  e6_numerator;
  logic signed [26:0]  e6_light;

  logic [35:0]         magnitude;
  logic [27:0]         scaled;
  logic [27:0]         scaled_less_high;
  logic                saturate;
  logic                quotient_high;
  logic signed [19:0]  shade_sum;

  logic [25:0]         remainder_q [7:11];
  logic [1:0]          digit_q     [8:12];
  logic [10:0]         quotient_q  [7:12];
  logic [26:0]         product_q   [8:13];

  logic signed [12:0]  row;
  logic [10:0]         candidate;
  logic [10:0]         horizon_old;
  logic                raise;
  logic signed [27:0]  slope_full;

  // ==========================================================================
  // Edge 5 and 6, projection numerator and light
  // ==========================================================================

  assign high_product  = cfg_focal * e5_height_high;
  assign focal_product = {high_product, 10'd0} + {10'd0, e5_product};

  always_ff @(posedge clk) begin
    if (!stall) begin
      e5_product     <= cfg_focal * e4_height[9:0];
      e5_height_high <= e4_height[19:10];
      e5_light_x     <= $signed(e4_gradient_x) * $signed(cfg_light_x);
      e5_light_y     <= $signed(e4_gradient_y) * $signed(cfg_light_y);
      e6_numerator   <= $signed({1'b0, focal_product}) - $signed({1'b0, cfg_focal_height});
      e6_light       <= 27'(e5_light_x) + 27'(e5_light_y);
    end
  end

  // ==========================================================================
  // Edge 7, magnitude, saturation and shade
  // ==========================================================================

  // The quotient |N| / (r << 8) is floor((|N| >> 8) / r), saturated at 2047
  // when |N| >> 8 reaches r << 11.
  assign magnitude        = e6_numerator[36] ? 36'(-e6_numerator) : e6_numerator[35:0];
  assign scaled           = magnitude[35:8];
  assign scaled_less_high = scaled - {2'd0, depth_q[6], 10'd0};
  assign saturate         = (scaled >= {1'b0, depth_q[6], 11'd0});
  assign quotient_high    = (scaled >= {2'd0, depth_q[6], 10'd0});

  assign shade_sum = $signed({12'd0, cfg_shade_base})
                   + 20'(e6_light >>> 8)
                   - $signed({4'd0, depth_q[6] >> cfg_fog_shift});

  always_ff @(posedge clk) begin
    if (!stall) begin
      sign_q[7]      <= e6_numerator[36];
      saturate_q[7]  <= saturate;
      quotient_q[7]  <= {10'd0, quotient_high | saturate};
      remainder_q[7] <= quotient_high ? scaled_less_high[25:0] : scaled[25:0];
      if (shade_sum < 1) begin
        shade_q[7] <= 8'd1;
      end else if (shade_sum > 255) begin
        shade_q[7] <= 8'd255;
      end else begin
        shade_q[7] <= shade_sum[7:0];
      end
    end
  end

  // ==========================================================================
  // Edges 8 to 12, quotient two bits per cycle
  // ==========================================================================

  for (genvar edge_number = 8; edge_number <= 12; edge_number++) begin : g_divide
    localparam int BIT = 2 * (12 - edge_number);

    logic [26:0] trial_high;
    logic [25:0] remainder_high;
    logic [26:0] trial_low;
    logic [25:0] remainder_low;
    logic [1:0]  digit;

    assign trial_high     = {1'b0, remainder_q[edge_number - 1]}
                          - (27'(depth_q[edge_number - 1]) << (BIT + 1));
    assign remainder_high = trial_high[26] ? remainder_q[edge_number - 1] : trial_high[25:0];
    assign trial_low      = {1'b0, remainder_high} - (27'(depth_q[edge_number - 1]) << BIT);
    assign remainder_low  = trial_low[26] ? remainder_high : trial_low[25:0];
    assign digit          = saturate_q[edge_number - 1] ? 2'b11 : {~trial_high[26], ~trial_low[26]};

    always_ff @(posedge clk) begin
      if (!stall) begin
        digit_q[edge_number]    <= digit;
        quotient_q[edge_number] <= {quotient_q[edge_number - 1][8:0], digit};
        sign_q[edge_number]     <= sign_q[edge_number - 1];
        shade_q[edge_number]    <= shade_q[edge_number - 1];
      end
    end

    // Below r << BIT after this stage, unless saturated, so the upper bits
    // of the remainder are dropped.
    if (edge_number < 12) begin : g_carry
      always_ff @(posedge clk) begin
        if (!stall) begin
          remainder_q[edge_number] <= 26'(remainder_low[BIT + 15:0]);
          saturate_q[edge_number]  <= saturate_q[edge_number - 1];
        end
      end
    end
  end

  // ==========================================================================
  // Edges 8 to 13, q * G
  // ==========================================================================

  // The write-back needs (q + 1) * G, so q * G is built from the quotient
  // digits as they appear, and no multiplier follows the divider.
  always_ff @(posedge clk) begin
    if (!stall) begin
      product_q[8] <= quotient_q[7][0] ? 27'(cfg_inverse_focal) : 27'd0;
    end
  end

  for (genvar edge_number = 9; edge_number <= 13; edge_number++) begin : g_product
    always_ff @(posedge clk) begin
      if (!stall) begin
        product_q[edge_number] <= (product_q[edge_number - 1] << 2)
                                + (digit_q[edge_number - 1][1] ? 27'(cfg_inverse_focal) << 1 : 27'd0)
                                + (digit_q[edge_number - 1][0] ? 27'(cfg_inverse_focal) : 27'd0);
      end
    end
  end

  // ==========================================================================
  // Edge 13, horizon
  // ==========================================================================

  assign row         = $signed({cfg_centre_row[11], cfg_centre_row}) + 13'sd1
                     + (sign_q[12] ? -$signed({2'd0, quotient_q[12]}) : $signed({2'd0, quotient_q[12]}));
  assign candidate   = (row < 0) ? 11'd0 : ((row > 1024) ? 11'd1024 : row[10:0]);
  assign horizon_old = first_q[12] ? 11'd0 : horizon_q[slot_q[12][INDEX_BITS-1:0]];
  assign raise       = (candidate > horizon_old);

  always_ff @(posedge clk) begin
    if (!stall) begin
      fill_horizon_old <= horizon_old;
      fill_horizon_new <= raise ? candidate : horizon_old;
      fill_shade       <= shade_q[12];
      writeback_raise  <= raise;
      sign_q[13]       <= sign_q[12];
      if (valid_q[12]) begin
        horizon_q[slot_q[12][INDEX_BITS-1:0]] <= raise ? candidate : horizon_old;
      end
    end
  end

  // ==========================================================================
  // Edge 14, slope write-back
  // ==========================================================================

  // A horizon of 1,024 ends the ray two steps later, and the slope it gives
  // is never used. The candidate row is then clamped but q is not, and the
  // slope from q is written as it stands.
  assign slope_full = sign_q[13] ? $signed({1'b0, 27'(cfg_inverse_focal)}) - $signed({1'b0, product_q[13]})
                                 : $signed({1'b0, 27'(cfg_inverse_focal)}) + $signed({1'b0, product_q[13]});

  always_comb begin
    if (slope_full > $signed(28'h07F_FFFF)) begin
      writeback_slope = 24'h7F_FFFF;
    end else if (slope_full < -$signed(28'h080_0000)) begin
      writeback_slope = 24'h80_0000;
    end else begin
      writeback_slope = slope_full[23:0];
    end
  end

  assign writeback_valid  = valid_q[13];
  assign writeback_slot   = slot_q[13];
  assign writeback_parity = parity_q[13];
  assign writeback_first  = first_q[13];
  assign writeback_full   = fill_horizon_new[10];

  assign fill_valid  = valid_q[13] & ~stall;
  assign fill_slot   = slot_q[13];
  assign fill_first  = first_q[13];
  assign fill_last   = last_q[13];
  assign fill_eye    = eye_q[13];
  assign fill_column = column_q[13];

  // ==========================================================================
  // Step identity pipeline
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!stall) begin
      slot_q[FIRST]   <= e4_slot;
      first_q[FIRST]  <= e4_first;
      parity_q[FIRST] <= e4_parity;
      depth_q[FIRST]  <= e4_depth;
      last_q[FIRST+1]   <= e5_last;
      eye_q[FIRST+1]    <= e5_eye;
      column_q[FIRST+1] <= e5_column;
      for (int i = FIRST + 1; i <= LAST; i++) begin
        slot_q[i]   <= slot_q[i - 1];
        first_q[i]  <= first_q[i - 1];
        parity_q[i] <= parity_q[i - 1];
      end
      for (int i = FIRST + 2; i <= LAST; i++) begin
        last_q[i]   <= last_q[i - 1];
        eye_q[i]    <= eye_q[i - 1];
        column_q[i] <= column_q[i - 1];
      end
      for (int i = FIRST + 1; i <= 11; i++) begin
        depth_q[i] <= depth_q[i - 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = FIRST; i <= LAST; i++) begin
        valid_q[i] <= 1'b0;
      end
    end else if (!stall) begin
      valid_q[FIRST] <= e4_valid;
      for (int i = FIRST + 1; i <= LAST; i++) begin
        valid_q[i] <= valid_q[i - 1];
      end
    end
  end

endmodule
