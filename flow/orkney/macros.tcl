# ============================================================================
# macros.tcl                  Partitions in a row, staging SRAMs in the west
# ============================================================================

# The partitions stand west to east in name order, all R0, above the south
# band and one channel apart. The two staging SRAMs stand upright against
# the west edge of the core, one above the other, with their pin edges
# facing east into the west region's logic. Every placement that had the
# pins face each other across a gap overflowed global routing: in the
# middle of the region, turned upright side by side, and lying flat in the
# south-west corner, where the nets from the gap crossed the upper SRAM
# northward, over which only Metal5 runs, in the wrong direction.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

set partitions {}
set srams      {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "march"} {
    lappend partitions [$inst getName]
  } elseif {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
set srams      [lsort -dictionary $srams]
if {[llength $partitions] != 4 || [llength $srams] != 2} {
  utl::error FLW 912 "macros.tcl: expected 4 partitions and 2 SRAMs, found [llength $partitions] and [llength $srams]"
}

# ------------------------------------------------------------ partitions ----
set march        [[$block findInst [lindex $partitions 0]] getMaster]
set march_width  [expr {double([$march getWidth]) / $dbu}]
set march_height [expr {double([$march getHeight]) / $dbu}]
# Positions stay on the site grid, so the channels come out equal and
# just under their limit
set channel      [expr {floor($::env(TOP_CHANNEL) / 0.48) * 0.48}]
set march_y      [expr {$core_bottom + round($::env(TOP_SOUTH_BAND) / 3.78) * 3.78}]
set march_x      [expr {$core_left + round($::env(TOP_WEST_REGION) / 0.48) * 0.48}]
set first_x      $march_x
foreach name $partitions {
  place_macro -macro_name $name -location [list $march_x $march_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  set march_x [expr {$march_x + $march_width + $channel}]
}

# ---------------------------------------------------------- staging SRAMs ----
# R90 turns the pin edge, the south edge at R0, to the east. The pair
# stands from the south edge of the core, at most 40 um apart (the upper
# one on the row below; rounding up gave 40.3 um, over the channel limit),
# which leaves the north of the column to the pose and AXI4-Lite pins'
# wiring.
set sram        [[$block findInst [lindex $srams 0]] getMaster]
set sram_length [expr {double([$sram getWidth]) / $dbu}]
set sram_gap    40.0
set lower_y     $core_bottom
set upper_y     [expr {$core_bottom + floor(($sram_length + $sram_gap) / 3.78) * 3.78}]
place_macro -macro_name [lindex $srams 0] -location [list $core_left $lower_y] -orientation R90 -exact
place_macro -macro_name [lindex $srams 1] -location [list $core_left $upper_y] -orientation R90 -exact
foreach name $srams {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  # The pins must face the logic; a kit view with them elsewhere stops here
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pin_x [[$iterm getBBox] xMax]
    }
  }
  if {[lindex [lsort -integer $pin_x] 0] < [$box xMax] - 2 * $dbu} {
    utl::error FLW 914 "macros.tcl: $name has signal pins away from its east edge"
  }
}

# ------------------------------------------------------------- keep-outs ----
# Channels stay plain. The south band and the north margin take only the
# buffers that repair adds on nets between the west and east regions, so
# the top's logic stays in its own regions.
proc keep_out {block dbu x1 y1 x2 y2 {soft 0}} {
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  if {$soft} {
    $blockage setSoft
  }
}
set last_x [expr {$first_x + 4 * $march_width + 3 * $channel}]
for {set i 1} {$i < 4} {incr i} {
  set x [expr {$first_x + $i * $march_width + ($i - 1) * $channel}]
  keep_out $block $dbu $x $march_y [expr {$x + $channel}] $core_top
}
keep_out $block $dbu $first_x [expr {$march_y + $march_height}] $last_x $core_top 1
keep_out $block $dbu $first_x $core_bottom $last_x $march_y 1
