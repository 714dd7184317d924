# ============================================================================
# antennas.tcl                Diodes at the partitions' signal pins
# ============================================================================

# The partition's abstract carries no antenna areas, so the router cannot
# see a gate behind a partition input or a long wire into a top gate that a
# partition output drives. A diode is placed beside each partition input
# pin and beside each top cell input that a partition drives, before global
# routing, so that the GDS meets the antenna rule whatever the wire length.
set block   [ord::get_db_block]
set diode   [[ord::get_db] findMaster sg13g2_antennanp]
set count   0
set hops    0

proc add_diode {block diode net x y name} {
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "march"} {
    continue
  }
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }

    # A hop from one partition to the next crosses only its 40 um channel,
    # too short to need a diode, and a diode at such a pin has no legal
    # site nearer than the north margin or the south band, since the
    # channels take no cell: in run 27 the router took those nets up the
    # channel and along the margin to their diodes, and beyond Metal5.
    set top_side 0
    foreach other [$net getITerms] {
      if {![[[$other getInst] getMaster] isBlock]} {
        set top_side 1
      }
    }
    if {!$top_side} {
      incr hops
      continue
    }

    # Partition input: diode at the pin
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $block $diode $net [$box xMin] [$box yMin] \
        "antenna_[$partition getName]_[incr count]"
      continue
    }

    # Partition output: diode at every top cell input it drives
    foreach sink [$net getITerms] {
      set cell [$sink getInst]
      if {$cell eq $partition || [[$cell getMaster] isBlock] || ![$sink isInputSignal]} {
        continue
      }
      set location [$cell getLocation]
      add_diode $block $diode $net [lindex $location 0] [lindex $location 1] \
        "antenna_[$partition getName]_[incr count]"
    }
  }
}
puts "antennas: $count diodes at partition pins, none on $hops partition-to-partition hops"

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
