# ============================================================================
# shift.sdc                   march partition, scan shift mode clocks
# ============================================================================

# ------------------------------------------------------------------ clk ----
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------- test pins ----
# Shift mode: every scan flop takes its scan input, so only shift paths
# are timed here.
set_case_analysis 1 [get_ports scan_en]
# Test mode on: every internal reset follows the rst_n pin
set_case_analysis 1 [get_ports test_mode]
