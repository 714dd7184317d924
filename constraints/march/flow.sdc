# ============================================================================
# flow.sdc                    march partition, clocks for implementation
# ============================================================================

# ------------------------------------------------------------------ clk ----
# The flow times both modes at once at the functional period, with
# scan_en and test_mode left free, so that repair also covers shift paths.
create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
