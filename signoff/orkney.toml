# ----------------------------------------------------------------------------
# orkney.toml                     Orkney-SVR top, sign-off configuration
# ----------------------------------------------------------------------------
# The IR check feeds the supply at the ends of the TopMetal2 straps, the
# only places that the chip can reach (orkney_power.toml, make power-sources)
include = ["signoff/orkney.limits.toml", "signoff/orkney_power.toml"]
design  = "design.json"

# The top holds four partitions and two SRAMs over 14 mm2; every tool's
# time-out is taken four times
patience = 4

[files]
synth = "build/orkney/results/ihp-sg13g2/orkney/base/1_2_yosys.v"
odb   = "build/orkney/results/ihp-sg13g2/orkney/base/6_final.odb"
gds   = "build/orkney/results/ihp-sg13g2/orkney/base/6_final.gds"

# ----------------------------------------------------------------- decks ----
# The kit's main rules, as a release run of a design of over 10,000 cells
# takes them; the extra rules would add hours on this die
[decks]
extra_rules = false

# ----------------------------------------------------------------- modes ----
[[mode]]
name = "func"
sdc  = ["constraints/orkney/func.sdc", "constraints/orkney/interface.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/orkney/shift.sdc", "constraints/orkney/interface.sdc"]

# ----------------------------------------------------------- port budgets ----
# Ports without a budget of the specification: scan and test pins, irq,
# clocks and resets, and every port in shift mode, which keeps the
# functional budgets at the slower clock
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ---------------------------------------------------------------- macros ----
# The SRAM's fast view is characterized at -55 C, not at the cells' -40 C
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib  = { slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# The partition's views come from its own flow, one session a corner
[[macro]]
name = "march"
lef  = "build/march/results/ihp-sg13g2/march/base/march.lef"
gds  = "build/march/results/ihp-sg13g2/march/base/6_final.gds"
lib  = { slow    = "build/march/results/ihp-sg13g2/march/base/march_slow.lib", typical = "build/march/results/ihp-sg13g2/march/base/march_typ.lib", fast    = "build/march/results/ihp-sg13g2/march/base/march_fast.lib" }

# ------------------------------------------------------------------ scan ----
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at floorplan and the top's own chains stitched after the first placement; the RTL ties scan_out[3:0] low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch of a scan chain where it passes from clk flops to clk_lite flops"

# ------------------------------------------------------ constant outputs ----
[[allow]]
what   = "constant_output"
names  = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]"]
reason = "bursts start on a 16-byte beat, so the low address bits are always 0"

[[allow]]
what   = "constant_output"
names  = ["m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "a burst is at most eight beats, so ARLEN never exceeds 7"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register port answers OKAY (00) or SLVERR (10) only, so bit 0 of a response is always 0"

# ------------------------------------------------------------- crossings ----
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["scan_in"]
to     = ["u_march*.scan_in"]
reason = "the partitions' scan inputs carry data only in shift mode; in func mode scan_en is 0 and every scan flop inside a partition takes its functional input, which the partition's timing view cannot show"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n", "lite_rst_n"]
reason = "with test_mode high every internal reset follows its pin, so shifting cannot clear the chains"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
reason = "asserted asynchronously in the core and released through a two-stage synchronizer on clk; the flops that the register domain reads take a copy whose assertion also passes a two-stage synchronizer, and the last pose clears through one while both resets are asserted"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["lite_rst_n"]
reason = "asserted asynchronously, released through two-stage synchronizers on clk for the register file and the AXI4-Lite port"
