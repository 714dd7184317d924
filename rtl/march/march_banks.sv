// ============================================================================
// march_banks.sv              Four interleaved terrain banks
// ============================================================================

module march_banks (
  input  logic         clk,
  input  logic [3:0]   bank_read,
  input  logic [35:0]  bank_addr,
  output logic [127:0] bank_rdata,
  input  logic         post_valid,
  input  logic [9:0]   post_index,
  input  logic [63:0]  post_data
);

  // ==========================================================================
  // Post beat to bank words
  // ==========================================================================

  // Beat n holds x = 4m to 4m + 3 of row y = n >> 4, with m = n mod 16. Even x
  // go to bank 2 y[0], odd x to bank 2 y[0] + 1, both at word {y[5:1], m}, and
  // x[1] selects the upper half-word.
  logic        row_odd;
  logic [8:0]  write_addr;
  logic [31:0] even_word;
  logic [31:0] odd_word;

  assign row_odd    = post_index[4];
  assign write_addr = {post_index[9:5], post_index[3:0]};
  assign even_word  = {post_data[47:32], post_data[15:0]};
  assign odd_word   = {post_data[63:48], post_data[31:16]};

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic write_enable;

    assign write_enable = post_valid & (row_odd == bank[1]);

    sram_2p_512x32 u_sram (
      .clk      (clk),
      .a_enable (bank_read[bank]),
      .a_write  (1'b0),
      .a_addr   (bank_addr[9*bank +: 9]),
      .a_wdata  ('0),
      .a_rdata  (bank_rdata[32*bank +: 32]),
      .b_enable (write_enable),
      .b_write  (1'b1),
      .b_addr   (write_addr),
      .b_wdata  (bank[0] ? odd_word : even_word),
      /* verilator lint_off PINCONNECTEMPTY */
      .b_rdata  ()
      /* verilator lint_on PINCONNECTEMPTY */
    );
  end

endmodule
