// ============================================================================
// pixel_receiver.sv           Pixel receiver with and without mutant 23
// ============================================================================

module pixel_receiver (
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic        out_pop
`ifdef FREE_DATA
  ,
  input logic [85:0] free_data
`endif
);

  // End token from the top: kind 3, tag 0, data 0
  logic [85:0] in_data;

`ifdef FREE_DATA
  assign in_data = free_data;
`else
  assign in_data = {2'd3, 20'd0, 64'd0};
`endif

  logic        gold_ready;
  logic        gold_valid;
  logic [85:0] gold_data;
  logic        mutant_ready;
  logic        mutant_valid;
  logic [85:0] mutant_data;

  chain_rx #(.WIDTH(86)) u_gold (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (gold_ready),
    .out_valid (gold_valid),
    .out_data  (gold_data),
    .out_pop   (out_pop)
  );

  chain_rx_mutant23 #(.WIDTH(86)) u_mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (mutant_ready),
    .out_valid (mutant_valid),
    .out_data  (mutant_data),
    .out_pop   (out_pop)
  );

  initial assume (!rst_n);

  // Same ready, valid and data while valid
  always @* begin
    same_ready: assert (gold_ready == mutant_ready);
    same_valid: assert (gold_valid == mutant_valid);
    if (gold_valid)
      same_data: assert (gold_data == mutant_data);
  end

endmodule
