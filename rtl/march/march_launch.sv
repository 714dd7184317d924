// ============================================================================
// march_launch.sv             Launch queue and ray start
// ============================================================================

module march_launch #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [25:0] cfg_x0_eye0,
  input  logic [25:0] cfg_y0_eye0,
  input  logic [25:0] cfg_x0_eye1,
  input  logic [25:0] cfg_y0_eye1,
  input  logic [3:0]  cfg_range_start_shift,
  input  logic        desc_valid,
  input  logic [43:0] desc_data,
  output logic        desc_ready,
  output logic        launch_valid,
  input  logic        launch_take,
  output logic [25:0] launch_x,
  output logic [25:0] launch_y,
  output logic [5:0]  launch_corner_x,
  output logic [5:0]  launch_corner_y,
  output logic        launch_outside,
  output logic [15:0] launch_dx,
  output logic [15:0] launch_dy,
  output logic        launch_eye,
  output logic [10:0] launch_column
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [43:0]           entry_q [DEPTH];
  logic [COUNT_BITS-1:0] count_q;
  logic                  push;
  logic                  pop;
  logic [COUNT_BITS-1:0] write_index;
  logic [25:0] offset_x;
  logic [25:0] offset_y;

  // ==========================================================================
  // Queue
  // ==========================================================================

  // Entries shift towards entry 0, which is always the head.
  assign push        = desc_valid & desc_ready;
  assign pop         = launch_take;
  assign write_index = count_q - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_index == COUNT_BITS'(i)) begin
        entry_q[i] <= desc_data;
      end else if (pop && i < DEPTH - 1) begin
        entry_q[i] <= entry_q[i + 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  assign desc_ready   = (count_q != COUNT_BITS'(DEPTH));
  assign launch_valid = (count_q != '0);

  // ==========================================================================
  // Start position of the head
  // ==========================================================================

  assign launch_dx     = entry_q[0][15:0];
  assign launch_dy     = entry_q[0][31:16];
  assign launch_column = entry_q[0][42:32];
  assign launch_eye    = entry_q[0][43];

  // A large start shift carries the offset beyond 26 bits, and the start
  // position wraps.
  assign offset_x = {{10{launch_dx[15]}}, launch_dx} << cfg_range_start_shift;
  assign offset_y = {{10{launch_dy[15]}}, launch_dy} << cfg_range_start_shift;
  assign launch_x = (launch_eye ? cfg_x0_eye1 : cfg_x0_eye0) + offset_x;
  assign launch_y = (launch_eye ? cfg_y0_eye1 : cfg_y0_eye0) + offset_y;

  march_footprint u_footprint (
    .integer_x  (launch_x[25:18]),
    .integer_y  (launch_y[25:18]),
    .corner_x   (launch_corner_x),
    .corner_y   (launch_corner_y),
    .outside    (launch_outside)
  );

endmodule
