# ============================================================================
# shift.sdc                   Orkney-SVR top, scan shift mode clocks
# ============================================================================

# ------------------------------------------------------------------ clk ----
create_clock -name clk -period 40.0 [get_ports clk]

# ------------------------------------------------------------- clk_lite ----
# test_mode holds the gate's enable high, so the register clock passes
# every clk pulse while shifting
set lite_gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *lite*]
create_generated_clock -name clk_lite -source [get_ports clk] -divide_by 1 \
    [get_pins -of_objects $lite_gate -filter "direction == output"]

# --------------------------------------------------------- clk_lite_out ----
create_generated_clock -name clk_lite_out -master_clock clk_lite -divide_by 1 \
    -source [get_pins -of_objects $lite_gate -filter "direction == output"] \
    [get_ports clk_lite_out]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------- test pins ----
# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Test mode on: divider bypassed, every internal reset follows its pin
set_case_analysis 1 [get_ports test_mode]
