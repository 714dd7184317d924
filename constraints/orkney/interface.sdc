# ============================================================================
# interface.sdc               Orkney-SVR top, port budgets and limits
# ============================================================================

# ---------------------------------------------------------- electrical ----
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# ------------------------------------------------------------- derates ----
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------- clk, AXI4 ----
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set axi_inputs  [get_ports m_axi_* -filter "direction == input"]
set axi_outputs [get_ports m_axi_* -filter "direction == output"]
set_input_delay  {*}$outside -max 3.8 $axi_inputs
set_input_delay  {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 3.8 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# ------------------------------------------------ clk, compositor stream ----
set pixel_inputs  [get_ports pix_* -filter "direction == input"]
set pixel_outputs [get_ports pix_* -filter "direction == output"]
set_input_delay  {*}$outside -max 3.4 $pixel_inputs
set_input_delay  {*}$outside -min 0.0 $pixel_inputs
set_output_delay {*}$outside -max 3.4 $pixel_outputs
set_output_delay {*}$outside -min 0.0 $pixel_outputs

# ---------------------------------------------------------- clk, pose ----
set pose_inputs  [get_ports pose_* -filter "direction == input"]
set pose_outputs [get_ports pose_* -filter "direction == output"]
set_input_delay  {*}$outside -max 4.3 $pose_inputs
set_input_delay  {*}$outside -min 0.0 $pose_inputs
set_output_delay {*}$outside -max 4.3 $pose_outputs
set_output_delay {*}$outside -min 0.0 $pose_outputs

# ----------------------------------------------------- clk, test pins ----
# Scan and test pins have no budget of their own; they take the AXI4 one
set test_inputs  [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay  {*}$outside -max 3.8 $test_inputs
set_input_delay  {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 3.8 $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs

# ------------------------------------------------- clk_lite_out, AXI4-Lite ----
# The register master times against the forwarded clock at its pin
set lite_inputs  [get_ports s_axil_* -filter "direction == input"]
set lite_outputs [get_ports {s_axil_* irq} -filter "direction == output"]
set_input_delay  -clock clk_lite_out -max 8.5 $lite_inputs
set_input_delay  -clock clk_lite_out -min 0.0 $lite_inputs
set_output_delay -clock clk_lite_out -max 8.5 $lite_outputs
set_output_delay -clock clk_lite_out -min 0.0 $lite_outputs

# -------------------------------------------------------------- resets ----
# rst_n and lite_rst_n are asserted asynchronously and released through the
# top's synchronizers, so their paths get a bound rather than a clock. With
# test_mode high they reach every flop's reset pin, across the die to the
# east region in about 7 ns at the slow corner, hence the 10 ns.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n lite_rst_n}]
# Both releases are synchronized inside, so no hold check applies
set_false_path -hold -from [get_ports {rst_n lite_rst_n}]
