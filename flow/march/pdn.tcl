# ============================================================================
# pdn.tcl                     march grid: Metal1, Metal5 and TopMetal1
# ============================================================================

# ----------------------------------------------------------- connections ----
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------- core grid ----
# TopMetal1 straps are the block's supply pins, which the top reaches from
# TopMetal2. Metal5 carries supply only over the banks and stays free for
# signals in the band, where its stripes would also block the via stacks
# from the rails of the other net.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -pitch 7.56  -offset 0 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 37.80 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------ SRAM grid ----
# The banks' supply pins run upright on Metal4; Metal5 straps across them
# join them to the TopMetal1 straps above.
define_pdn_grid -name banks -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 2.00 -pitch 12.00 -offset 3.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
