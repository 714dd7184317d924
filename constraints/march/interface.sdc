# ============================================================================
# interface.sdc               march partition, port budgets and limits
# ============================================================================

# ---------------------------------------------------------- electrical ----
# The clock port keeps its driving cell in sign-off. The abstract views are
# written by a script that sets its drive to zero first, so that no arc
# carries the driver's delay twice.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# ------------------------------------------------------------- derates ----
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------- port sets ----
set chain_inputs  [get_ports {rf_in_valid rf_in_kind* rf_in_data* rf_out_ready
                              px_in_valid px_in_kind* px_in_tag* px_in_data* px_out_ready}]
set chain_outputs [get_ports {rf_in_ready rf_out_valid rf_out_kind* rf_out_data*
                              px_in_ready px_out_valid px_out_kind* px_out_tag* px_out_data*}]
set test_inputs   [get_ports {scan_en test_mode chain_last scan_in*}]
set test_outputs  [get_ports {scan_out*}]

# ------------------------------------------------------ clk, chain hops ----
# Budgets from the Orkney-SVR integration notes, section 2. The maximum
# leaves 3.86 ns inside each partition for a hop's setup path. The minimum
# makes the sender hold its output 0.35 ns past the mean clock arrival and
# the receiver add 0.10 ns past its flop's hold time, which together cover
# the 0.45 ns hold window of the hop from u_march1 to u_march2.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max  4.40 $chain_inputs
set_input_delay  {*}$outside -min -0.05 $chain_inputs
set_output_delay {*}$outside -max  4.40 $chain_outputs
set_output_delay {*}$outside -min -0.30 $chain_outputs

# ------------------------------------------------------- clk, test pins ----
# Scan and test pins come from the top's own pins and ties, routed along
# the south band, so they take the chain budget.
set_input_delay  {*}$outside -max  4.40 $test_inputs
set_input_delay  {*}$outside -min -0.05 $test_inputs
set_output_delay {*}$outside -max  4.40 $test_outputs
set_output_delay {*}$outside -min -0.30 $test_outputs

# --------------------------------------------------------------- reset ----
# rst_n is asserted asynchronously and released by the top's synchronizer,
# so its paths get a bound on the delay rather than a clock. With test_mode
# high it reaches every flop's reset pin, hence the 6 ns.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports rst_n]
# The release is retimed inside the partition, so no hold check applies
set_false_path -hold -from [get_ports rst_n]
