// ============================================================================
// orkney_rays.sv              Ray directions by increments, one per column
// ============================================================================

module orkney_rays (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [15:0] cosine,
  input  logic [15:0] sine,
  input  logic [31:0] column_x_step,
  input  logic [31:0] column_y_step,
  output logic        descriptor_valid,
  output logic [43:0] descriptor,
  input  logic        descriptor_pop
);

  localparam logic [10:0] LAST_COLUMN = 11'd1279;

  logic [31:0] start_x_q;
  logic [31:0] start_y_q;
  logic [31:0] direction_x_q;
  logic [31:0] direction_y_q;
  logic        setup_q;
  logic        valid_q;
  logic        eye_q;
  logic [10:0] column_q;
  logic [31:0] start_x_final;
  logic [31:0] start_y_final;

  // The column offset 640 s is taken as (s << 9) + (s << 7), over two
  // cycles. The accumulators wrap at 32 bits.
  assign start_x_final = start_x_q - (column_x_step << 7);
  assign start_y_final = start_y_q - (column_y_step << 7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_x_q     <= '0;
      start_y_q     <= '0;
      direction_x_q <= '0;
      direction_y_q <= '0;
      setup_q       <= 1'b0;
      valid_q       <= 1'b0;
      eye_q         <= 1'b0;
      column_q      <= '0;
    end else if (load) begin
      start_x_q <= {cosine, 16'd0} - (column_x_step << 9);
      start_y_q <= {sine, 16'd0} - (column_y_step << 9);
      setup_q   <= 1'b1;
      valid_q   <= 1'b0;
      eye_q     <= 1'b0;
      column_q  <= '0;
    end else if (setup_q) begin
      start_x_q     <= start_x_final;
      start_y_q     <= start_y_final;
      direction_x_q <= start_x_final;
      direction_y_q <= start_y_final;
      setup_q       <= 1'b0;
      valid_q       <= 1'b1;
    end else if (descriptor_pop) begin
      if (column_q == LAST_COLUMN) begin
        column_q      <= '0;
        eye_q         <= 1'b1;
        direction_x_q <= start_x_q;
        direction_y_q <= start_y_q;
        valid_q       <= ~eye_q;
      end else begin
        column_q      <= column_q + 11'd1;
        direction_x_q <= direction_x_q + column_x_step;
        direction_y_q <= direction_y_q + column_y_step;
      end
    end
  end

  assign descriptor_valid = valid_q;
  assign descriptor       = {eye_q, column_q, direction_y_q[31:16], direction_x_q[31:16]};

endmodule
