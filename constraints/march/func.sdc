# ============================================================================
# func.sdc                    march partition, functional mode clocks
# ============================================================================

# ------------------------------------------------------------------ clk ----
create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------- test pins ----
# Functional mode holds scan shift and the reset bypass off, so only the
# functional paths are timed here.
set_case_analysis 0 [get_ports scan_en]
# Test mode off: resets come through the retiming flops
set_case_analysis 0 [get_ports test_mode]
