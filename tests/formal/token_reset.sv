// ============================================================================
// token_reset.sv              End-token flop with and without its reset
// ============================================================================

module token_reset (
  input logic clk,
  input logic core_rst_n,
  input logic test_mode,
  input logic phase_token,
  input logic out_pop
`ifdef RECEIVER_RESET_FREE
  ,
  input logic receiver_rst_n
`endif
);

  // Every bit of an entry is handled alike, so three bits (two ones and a
  // zero) stand for the 86-bit token
  localparam logic [2:0] TOKEN = 3'b110;

  // Partition reset retiming
  logic partition_rst_n;
  logic rx_rst_n;

  march_reset u_reset (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .partition_rst_n (partition_rst_n)
  );

`ifdef RECEIVER_RESET_FREE
  assign rx_rst_n = receiver_rst_n;
`else
  assign rx_rst_n = partition_rst_n;
`endif

  // Sequencer token flops, as in orkney_refill
  logic gold_seen_q;
  logic mutant_seen_q;
  logic gold_token_q;
  logic mutant_token_q;
  logic gold_ready;
  logic mutant_ready;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gold_seen_q   <= 1'b0;
      mutant_seen_q <= 1'b0;
      gold_token_q  <= 1'b0;
    end else begin
      gold_seen_q   <= gold_ready;
      mutant_seen_q <= mutant_ready;
      gold_token_q  <= phase_token && gold_seen_q;
    end
  end

  always_ff @(posedge clk) begin
    mutant_token_q <= phase_token && mutant_seen_q;
  end

  // Pixel receivers of u_march0
  logic       gold_valid;
  logic       mutant_valid;
  logic [2:0] gold_data;
  logic [2:0] mutant_data;

  chain_rx #(.WIDTH(3)) u_gold (
    .clk       (clk),
    .rst_n     (rx_rst_n),
    .in_valid  (gold_token_q),
    .in_data   (TOKEN),
    .in_ready  (gold_ready),
    .out_valid (gold_valid),
    .out_data  (gold_data),
    .out_pop   (out_pop)
  );

  chain_rx #(.WIDTH(3)) u_mutant (
    .clk       (clk),
    .rst_n     (rx_rst_n),
    .in_valid  (mutant_token_q),
    .in_data   (TOKEN),
    .in_ready  (mutant_ready),
    .out_valid (mutant_valid),
    .out_data  (mutant_data),
    .out_pop   (out_pop)
  );

  // Start in reset, phase idle while the core reset is asserted
  initial assume (!core_rst_n);
`ifdef RECEIVER_RESET_FREE
  initial assume (!receiver_rst_n);
`endif

  always @* begin
    if (!core_rst_n)
      assume (!phase_token);
  end

  // Same ready, valid and data while valid
  always @* begin
    same_seen:  assert (gold_seen_q == mutant_seen_q);
    same_ready: assert (gold_ready == mutant_ready);
    same_valid: assert (gold_valid == mutant_valid);
    if (gold_valid)
      same_data: assert (gold_data == mutant_data);
  end

endmodule
