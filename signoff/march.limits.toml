# ----------------------------------------------------------------------------
# march.limits.toml               march partition, specification limits
# ----------------------------------------------------------------------------
kind  = "block"
kit   = "ihp-sg13g2"
cells = 34000                      # twice the partition estimate of 17,000

[limits]
ir_drop_pct = 2.0                  # partition share of the 3% rail budget

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ---------------------------------------------------------------- clocks ----
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.51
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

# ----------------------------------------------------------------- goals ----
# Outline at RTL freeze: 52% start utilization (1,734 x 1,576 um,
# 2.73 mm2), with 0.6% for row and site rounding
[[goal]]
figure = "die_area_um2"
max    = 2750000
