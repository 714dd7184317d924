# ============================================================================
# tie_cells.tcl               Tie cells beside the macro pins they hold
# ============================================================================

# Sourced by the ECO ahead of its legalizer and new route. A tie cell that
# holds a macro pin can be placed far from it: one 240 um away left a
# 235 um Metal2 run on B_BIST_DIN[26] of u_staging.u_low at an antenna
# ratio of 238.6 against 200, which diodes could not mend, because the
# router joined them through Metal3 (orkney run 37). Each such tie cell is
# moved just outside the macro edge nearest to its pin.
set tie_distance 20.0
set tie_moved    0
set dbu          [$block getDefUnits]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
    continue
  }
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    continue
  }

  # One load, on a macro
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    continue
  }
  set pin   [[lindex $loads 0] getBBox]
  set macro [[[lindex $loads 0] getInst] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set cell  [$inst getBBox]
  set cell_x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set cell_y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  if {abs($cell_x - $pin_x) + abs($cell_y - $pin_y) <= $tie_distance * $dbu} {
    continue
  }

  # Nearest macro edge, then the cell's corner just outside it
  set width  [$cell getDX]
  set height [$cell getDY]
  set edges [list \
    [list [expr {$pin_x - [$macro xMin]}] [expr {[$macro xMin] - $width}]  [expr {$pin_y - $height / 2}]] \
    [list [expr {[$macro xMax] - $pin_x}] [$macro xMax]                    [expr {$pin_y - $height / 2}]] \
    [list [expr {$pin_y - [$macro yMin]}] [expr {$pin_x - $width / 2}]     [expr {[$macro yMin] - $height}]] \
    [list [expr {[$macro yMax] - $pin_y}] [expr {$pin_x - $width / 2}]     [$macro yMax]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] gap x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend eco_free [$inst getName]
  incr tie_moved
}
utl::info FLW 970 "tie_cells.tcl: $tie_moved tie cells moved beside their macro pins"
