# ============================================================================
# floorplan.tcl               Orkney-SVR outline from the partition's size
# ============================================================================

# Four partitions in a row with their channels, the west region for the
# top's logic and staging SRAMs, the east region for the pixel output, and
# the south band under the partitions for the clock, reset and scan wiring.
set db     [ord::get_db]
set march  [$db findMaster march]
if {$march eq "NULL"} {
  utl::error FLW 911 "floorplan.tcl: the march abstract is not loaded"
}
set dbu          [[$db getTech] getDbUnitsPerMicron]
set march_width  [expr {double([$march getWidth]) / $dbu}]
set march_height [expr {double([$march getHeight]) / $dbu}]
set margin       $::env(TOP_MARGIN)

set core_width  [expr {$::env(TOP_WEST_REGION) + 4 * $march_width + 3 * $::env(TOP_CHANNEL) \
                       + $::env(TOP_EAST_REGION)}]
set core_height [expr {$::env(TOP_SOUTH_BAND) + $march_height + $::env(TOP_NORTH_MARGIN)}]
set core_width  [expr {ceil($core_width / 0.48) * 0.48}]
set core_height [expr {ceil($core_height / 3.78) * 3.78}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]"

puts [format "Outline: partition %.2f x %.2f um, die %.2f x %.2f um, aspect %.2f" \
  $march_width $march_height $die_width $die_height [expr {$die_width / $die_height}]]
