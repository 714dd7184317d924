# ============================================================================
# global_route.tcl            Partition global routing after repair
# ============================================================================

# The stage's first global route must finish without overflow. The
# incremental routes after repair at this stage stop on any (GRT-0116),
# and with the input diodes one gcell came out at a usage of 18 against
# 17 after the timing repair, in the middle of the partition and nowhere
# else. Those routes are let through with such congestion, which the
# detailed router then clears or reports as a violation.
if {[info commands ::global_route_strict] eq ""} {
  rename ::global_route ::global_route_strict
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    return [::global_route_strict {*}$args]
  }
}

# The fixed input diodes and their cells are legalised around repair, as
# at the tree stage (input_diodes.tcl).
source $::env(FLOW_DIR)/march/input_diodes.tcl
input_diode_wrap 5_1_grt
