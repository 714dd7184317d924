# ============================================================================
# antennas.tcl                Diodes at the partition's signal inputs
# ============================================================================

source $::env(FLOW_DIR)/place_repair.tcl

# A diode beside each cell that a signal input drives (input_diodes.tcl).
# They are placed here, after setup repair at placement, and fixed with
# their cells; the tree stage checks them after its repair (post_cts.tcl).
source $::env(FLOW_DIR)/march/input_diodes.tcl
input_diode_place
