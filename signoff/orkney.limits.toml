# ----------------------------------------------------------------------------
# orkney.limits.toml              Orkney-SVR top level, specification limits
# ----------------------------------------------------------------------------
kind  = "block"
kit   = "ihp-sg13g2"
cells = 24000                      # twice the top's own estimate of 12,000

[limits]
ir_drop_pct = 1.0                  # top share of the 3% rail budget

[routing]
top_layer        = "TopMetal2"     # clock trunks run on TopMetal1 and TopMetal2
top_supply_layer = "TopMetal2"

# ---------------------------------------------------------------- clocks ----
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["clk_lite"]
modes          = ["func"]
period_ns      = 17.02
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["*"]
modes          = ["func", "shift"]
uncertainty_ns = [0.05, 0.25]

# ----------------------------------------------------------------- ports ----
[[timing.port]]
name      = ["m_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["pix_*"]
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["pose_*"]
modes     = ["func"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["s_axil_*"]
modes     = ["func"]
input_ns  = [0.0, 8.5]
output_ns = [0.0, 8.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ----------------------------------------------------------------- goals ----
[[goal]]
figure = "bench_steps_per_kcycle"  # march steps retired per 1,000 core cycles by all four partitions
min    = 3950

# Outline at RTL freeze: four partitions at 52% start utilization in a row
# with 40 um channels, the west and east regions and the south clock band
# (8,377 x 1,679 um, 14.07 mm2), with 0.6% for row and site rounding
[[goal]]
figure = "die_area_um2"
max    = 14150000
