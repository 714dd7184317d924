# ----------------------------------------------------------------------------
# march.toml                      march partition, sign-off configuration
# ----------------------------------------------------------------------------
include = "signoff/march.limits.toml"
design  = "designs/march.json"

[files]
synth = "build/march/results/ihp-sg13g2/march/base/1_2_yosys.v"
odb   = "build/march/results/ihp-sg13g2/march/base/6_final.odb"
gds   = "build/march/results/ihp-sg13g2/march/base/6_final.gds"

# ----------------------------------------------------------------- modes ----
[[mode]]
name = "func"
sdc  = ["constraints/march/func.sdc", "constraints/march/interface.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/march/shift.sdc", "constraints/march/interface.sdc"]

# ----------------------------------------------------------- port budgets ----
# Derived in the Orkney-SVR integration notes, section 2, for the hop from
# u_march1 to u_march2, so that one set holds in all four placements
[[timing.port]]
name      = ["*"]
input_ns  = [-0.05, 4.4]
output_ns = [-0.30, 4.4]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ---------------------------------------------------------------- macros ----
# The SRAM's fast view is characterized at -55 C, not at the cells' -40 C
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib  = { slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# ------------------------------------------------------------------ scan ----
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at floorplan and the chains stitched after the first placement; the RTL ties scan_out low"

# ------------------------------------------------------------- crossings ----
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n"]
reason = "with test_mode high every internal reset follows the rst_n pin, so shifting cannot clear the chains"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
reason = "asserted asynchronously, released by the top's synchronizer and retimed by two flops in the partition"
