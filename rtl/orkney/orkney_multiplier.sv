// ============================================================================
// orkney_multiplier.sv        Sequential signed by unsigned multiplier
// ============================================================================

module orkney_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [20:0] multiplicand,
  input  logic        [15:0] multiplier,
  output logic signed [36:0] product,
  output logic               done
);

  logic signed [20:0] multiplicand_q;
  logic signed [20:0] high_q;
  logic        [15:0] low_q;
  logic        [3:0]  bit_q;
  logic               running_q;
  logic               done_q;
  logic signed [21:0] sum;

  // One multiplier bit per cycle, least significant first
  assign sum = low_q[0] ? (22'(high_q) + 22'(multiplicand_q)) : 22'(high_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand_q <= '0;
      high_q         <= '0;
      low_q          <= '0;
      bit_q          <= '0;
      running_q      <= 1'b0;
      done_q         <= 1'b0;
    end else if (start) begin
      multiplicand_q <= multiplicand;
      high_q         <= '0;
      low_q          <= multiplier;
      bit_q          <= '0;
      running_q      <= 1'b1;
      done_q         <= 1'b0;
    end else begin
      done_q <= running_q && bit_q == 4'd15;
      if (running_q) begin
        high_q <= sum[21:1];
        low_q  <= {sum[0], low_q[15:1]};
        bit_q  <= bit_q + 4'd1;
        if (bit_q == 4'd15) begin
          running_q <= 1'b0;
        end
      end
    end
  end

  assign product = {high_q, low_q};
  assign done    = done_q;

endmodule
