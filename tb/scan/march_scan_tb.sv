// ============================================================================
// march_scan_tb.sv            Scan shift through the partition netlist
// ============================================================================
`timescale 1ns / 1ps

module march_scan_tb;

  `include "chains.svh"

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  scan_shift_check #(
    .CHAINS (CHAINS),
    .LENGTH (LENGTH),
    .INVERT (INVERT)
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode, reset released, chain inputs idle
  march dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .chain_last   (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .rf_in_valid  (1'b0),
    .rf_in_ready  (),
    .rf_in_kind   (2'd0),
    .rf_in_data   (64'd0),
    .rf_out_valid (),
    .rf_out_ready (1'b1),
    .rf_out_kind  (),
    .rf_out_data  (),
    .px_in_valid  (1'b0),
    .px_in_ready  (),
    .px_in_kind   (2'd0),
    .px_in_tag    (20'd0),
    .px_in_data   (64'd0),
    .px_out_valid (),
    .px_out_ready (1'b1),
    .px_out_kind  (),
    .px_out_tag   (),
    .px_out_data  ()
  );

endmodule
