# ============================================================================
# floorplan.tcl               march outline from the synthesized area
# ============================================================================

# The core holds the synthesized area at the utilization asked for, counting
# cells without synthesis buffers, a tie cell for every pin tied, and each
# flop at its scan twin's area, since scan is inserted later.
set block      [ord::get_db_block]
set db         [ord::get_db]
set dbu        [$block getDbUnitsPerMicron]
set bank_gap   60.0
set row_height 3.78
set site_width 0.48
set margin_x   [expr {5 * $site_width}]
set margin_y   $row_height

set cell_area  0.0
set macro_area 0.0
set bank_width 0.0
set scan_extra 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name   [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set bank_width [expr {double([$master getWidth]) / $dbu}]
    continue
  }
  if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
    continue
  }

  # Tie cells are split later into one for every pin that they drive
  if {[string match sg13g2_tie* $name]} {
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        set area [expr {$area * ([llength [[$term getNet] getITerms]] - 1)}]
      }
    }
  }
  set cell_area [expr {$cell_area + $area}]

  set twin [$db findMaster "sg13g2_s[string range $name 7 end]"]
  if {[string match sg13g2_df* $name] && $twin ne "NULL"} {
    set scan_extra [expr {$scan_extra + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
  }
}
if {$bank_width == 0.0} {
  utl::error FLW 901 "floorplan.tcl: no SRAM bank found in the netlist"
}

# ---------------------------------------------------------------- outline ----
# The core's width w and height h solve w h = area and W = 5 H, where W and
# H are the top's die with four partitions, channels, its own regions and
# the south band. The banks of a row set the least width.
set total      [expr {$cell_area + $scan_extra + $macro_area}]
set core_area  [expr {$total / $::env(UTILIZATION)}]
set min_width  [expr {2 * $bank_width + $bank_gap}]
set top_fixed  [expr {2 * $::env(TOP_MARGIN) + $::env(TOP_WEST_REGION) + $::env(TOP_EAST_REGION) \
                      + 3 * $::env(TOP_CHANNEL) + 8 * $margin_x}]
set top_height [expr {2 * $::env(TOP_MARGIN) + $::env(TOP_SOUTH_BAND) + $::env(TOP_NORTH_MARGIN) \
                      + 2 * $margin_y}]
set offset     [expr {$::env(TOP_ASPECT) * $top_height - $top_fixed}]
set height     [expr {(-$offset + sqrt($offset * $offset + 16 * $::env(TOP_ASPECT) * $core_area)) \
                      / (2 * $::env(TOP_ASPECT))}]
set core_width  [expr {max($min_width, $core_area / $height)}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]"

puts [format "Outline: cells %.0f um2, scan allowance %.0f um2, macros %.0f um2" $cell_area $scan_extra $macro_area]
puts [format "Outline: core %.2f x %.2f um at %.1f%%, die %.2f x %.2f um" \
  $core_width $core_height [expr {100.0 * $total / $core_width / $core_height}] $die_width $die_height]
