# ============================================================================
# func.sdc                    Orkney-SVR top, functional mode clocks
# ============================================================================

# ------------------------------------------------------------------ clk ----
create_clock -name clk -period 8.51 [get_ports clk]

# ------------------------------------------------------------- clk_lite ----
# The register clock is clk passed by the clock gate on every second pulse,
# so it rises at clk edges 1 and 5 and falls at edge 2. A divide-by-2 clock
# would have the wrong duty cycle and fall edge.
set lite_gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *lite*]
create_generated_clock -name clk_lite -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $lite_gate -filter "direction == output"]

# --------------------------------------------------------- clk_lite_out ----
# Forwarded register clock; the AXI4-Lite budgets count from this pin
create_generated_clock -name clk_lite_out -master_clock clk_lite -divide_by 1 \
    -source [get_pins -of_objects $lite_gate -filter "direction == output"] \
    [get_ports clk_lite_out]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------- test pins ----
# Functional mode holds scan shift off, so only functional paths are timed
set_case_analysis 0 [get_ports scan_en]
# Test mode off: the divider runs and resets come through the synchronizers
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------ scan ports ----
# Scan data moves only in shift mode. With scan_en held low above, each
# scan input reaches only the scan data pin of a chain's first flop, which
# the scan multiplexer does not select, and each scan output carries a
# chain's last flop, which the tester reads only while shifting. The chains
# start and end in the west and east regions, up to 4.3 mm from the scan
# pins at the south centre, and are timed in shift mode at 40 ns.
set_false_path -from [get_ports scan_in*]
set_false_path -to   [get_ports scan_out*]
