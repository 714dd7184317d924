# ============================================================================
# status_resets.tcl           Top netlist for the status reset check
# ============================================================================
yosys -import

set rtl $::env(RTL_DIR)
set out $::env(CHECKS_DIR)

# ============================================================================
#  Kit cells as blackboxes
# ============================================================================
set cells [open $out/status_resets_cells.v w]
puts $cells {
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
endmodule

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN, A_BM,
  output [31:0] A_DOUT,
  input         A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN, A_BIST_BM,
  input         B_CLK, B_MEN, B_WEN, B_REN, B_DLY,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN, B_BM,
  output [31:0] B_DOUT,
  input         B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN, B_BIST_BM
);
endmodule
}
close $cells
read_verilog -lib $out/status_resets_cells.v

# ============================================================================
#  Top with the partitions as blackboxes
# ============================================================================
set sources [lsort [glob $rtl/common/*.sv $rtl/orkney/*.sv $rtl/march/*.sv]]
read_slang --top orkney --blackboxed-module march {*}$sources
hierarchy -top orkney
yosys proc
flatten
opt_clean

write_json $out/status_resets.json
