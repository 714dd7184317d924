# ============================================================================
# antennas.tcl                Diodes at the partition's signal inputs
# ============================================================================

source $::env(FLOW_DIR)/place_repair.tcl

# ----------------------------------------------------- input diodes ----
# A top wire that ends on a partition input reaches the gate behind it in
# the merged layout, where neither the top's router nor its antenna check
# sees that gate. Every signal input therefore gets a diode beside each
# cell that it drives, so the gate is protected whatever the top's wire.
# They are placed here, beside the input buffers, because after the tree
# the hold buffers at the inputs fill the partition's edge and pushed them
# up to 106 um away (march run 15's database). The partition's LEF
# carries the diode's area on the pin.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set location [[$sink getInst] getLocation]
    set inst [odb::dbInst_create $block $diode "antenna_input_[incr count]"]
    $inst setLocation [lindex $location 0] [lindex $location 1]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
  }
}
if {$count == 0} {
  utl::error FLW 940 "antennas.tcl: no signal input found"
}
puts "antennas: $count diodes at the partition's signal inputs"

# Diodes join the supplies, then find legal sites beside their cells
global_connect
detailed_placement
check_placement
