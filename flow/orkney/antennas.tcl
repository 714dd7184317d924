# ============================================================================
# antennas.tcl                Diodes at the partitions' signal pins
# ============================================================================

# A partition protects its own inputs with a diode beside each cell that
# they drive, and its abstract carries the gate, diffusion and wire areas
# of its pins. A top cell input on a net from a partition output gets a
# diode beside it in every legalisation of this stage, the first one
# here, before global routing (input_diodes.tcl).
source $::env(FLOW_DIR)/orkney/input_diodes.tcl
input_diode_wrap 5_1_grt
detailed_placement
check_placement

# ------------------------------------------------------ routing capacity ----
# The floorplan stage stores the global router's capacity; it is set again
# here so that the top's own reserve holds from this stage on
source $::env(FASTROUTE_TCL)

# -------------------------------------------------- later legalization ----
# The global-route stage legalizes the repair's buffers with a bare
# detailed_placement, whose default reach of 100 rows cannot take a
# repeater that repair put over a partition to the south band or the north
# margin (DPL-0036 on 388 buffers in run 26). Its later calls get the
# reach that config.mk gives the placement stage (DETAIL_PLACEMENT_ARGS,
# which this stage does not receive).
if {[info commands ::detailed_placement_unbounded] eq ""} {
  rename ::detailed_placement ::detailed_placement_unbounded
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {2000 1700}
    }
    return [::detailed_placement_unbounded {*}$args]
  }
}
