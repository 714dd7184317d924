// ============================================================================
// march_footprint.sv          Position to clamped footprint corner
// ============================================================================

module march_footprint (
  input  logic [7:0]  integer_x,
  input  logic [7:0]  integer_y,
  output logic [5:0]  corner_x,
  output logic [5:0]  corner_y,
  output logic        outside
);

  logic below_x;
  logic below_y;
  logic above_x;
  logic above_y;

  // Integer part against 0 to 62
  assign below_x = integer_x[7];
  assign below_y = integer_y[7];
  assign above_x = ~integer_x[7] & (integer_x[6] | (&integer_x[5:0]));
  assign above_y = ~integer_y[7] & (integer_y[6] | (&integer_y[5:0]));

  assign corner_x = below_x ? 6'd0 : (above_x ? 6'd62 : integer_x[5:0]);
  assign corner_y = below_y ? 6'd0 : (above_y ? 6'd62 : integer_y[5:0]);
  assign outside  = below_x | below_y | above_x | above_y;

endmodule
