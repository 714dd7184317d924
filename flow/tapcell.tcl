# ============================================================================
# tapcell.tcl                 Row cutting around macros
# ============================================================================

# The kit has no tap or end cells; rows under the macros are cut away
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
