# ============================================================================
# antennas.tcl                Diodes at the partitions' signal pins
# ============================================================================

# A partition protects its own inputs with a diode beside each cell that
# they drive, and its abstract carries the gate, diffusion and wire areas
# of its pins. A top wire from a partition output into a top cell has no
# such diode, so one is placed beside each top cell input that a
# partition drives, before global routing, whatever the wire's length.
set block   [ord::get_db_block]
set diode   [[ord::get_db] findMaster sg13g2_antennanp]
set count   0

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "march"} {
    continue
  }
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach sink [$net getITerms] {
      set cell [$sink getInst]
      if {[[$cell getMaster] isBlock] || ![$sink isInputSignal]} {
        continue
      }
      set location [$cell getLocation]
      set inst [odb::dbInst_create $block $diode "antenna_[$partition getName]_[incr count]"]
      $inst setLocation [lindex $location 0] [lindex $location 1]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
    }
  }
}
puts "antennas: $count diodes at top cells that the partitions drive"

# Diodes join the supplies, then find legal sites beside their pins
global_connect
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
