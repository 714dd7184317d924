# ============================================================================
# place_repair.tcl            Setup repair on the legal placement
# ============================================================================

# The stock placement repairs only slew and load. Setup is repaired here,
# with placement parasitics, so that the tree starts from paths close to
# met; hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 \
  -max_passes 300 -verbose
detailed_placement
check_placement

# Cells added by repair join the supply nets
global_connect
