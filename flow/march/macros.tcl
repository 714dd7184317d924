# ============================================================================
# macros.tcl                  SRAM banks flush with the north and south edges
# ============================================================================

# Every bank has its pins on one long edge. The north pair stands R0 with
# pins facing south, the south pair MX with pins facing north, so that all
# four face the logic band between them. Each pair stands in the middle of
# its edge, 60 um apart, so that the south gap lies under the clock pins.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set keep_out 10.0
set bank_gap 60.0

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  utl::error FLW 902 "macros.tcl: expected 4 SRAM banks, found [llength $banks]"
}

set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width  [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set west_x      [expr {($core_left + $core_right - $bank_gap) / 2 - $bank_width}]
set west_x      [expr {$core_left + round(($west_x - $core_left) / 0.48) * 0.48}]
set east_x      [expr {$west_x + $bank_width + $bank_gap}]
set north_y     [expr {$core_top - $bank_height}]

# -------------------------------------------------------------- placement ----
set places [list \
  [list $west_x $north_y     R0] \
  [list $east_x $north_y     R0] \
  [list $west_x $core_bottom MX] \
  [list $east_x $core_bottom MX]]
foreach name $banks place $places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# -------------------------------------------------------------- keep-outs ----
# A strip in front of each pin edge keeps the pin mouths clear, and the gap
# between the banks of a row stays free of cells, since logic there would be
# cut off from the band and crowd the channel's mouth.
proc keep_out {block dbu x1 y1 x2 y2} {
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
keep_out $block $dbu $core_left [expr {$north_y - $keep_out}] $core_right $north_y
keep_out $block $dbu $core_left [expr {$core_bottom + $bank_height}] \
  $core_right [expr {$core_bottom + $bank_height + $keep_out}]
keep_out $block $dbu [expr {$west_x + $bank_width}] $north_y $east_x $core_top
keep_out $block $dbu [expr {$west_x + $bank_width}] $core_bottom $east_x \
  [expr {$core_bottom + $bank_height}]
