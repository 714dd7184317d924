# ============================================================================
# place_seed.tcl              Top placement seeded in its floorplan regions
# ============================================================================

# Global placement from the die centre, which lies over the partitions,
# pushes the top's cells out along the south band and the channels to
# either end of the strip, and split the record queue between the west and
# east regions (8 mm apart). The stock initial placement is kept, which
# orders the cells by their connections, but the pixel output is then moved
# to the east region under its pins before the spreading starts. The flow's
# own call then runs in incremental mode and places only the port buffers.
# The scan chains are stitched on this placement, because chains ordered on
# a placement that split the queue would hold it split.
set block  [ord::get_db_block]
set core   [$block getCoreArea]

global_placement -force_center_initial_place -skip_nesterov_place

# ------------------------------------------------------------ east region ----
set east_edge [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "march"} {
    set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
  }
}
set east_width  [expr {[$core xMax] - $east_edge}]
set east_centre [expr {$east_edge + $east_width / 2}]

# ------------------------------------------------------------------ seeds ----
# Named registers of the pixel output mark it. Other cells join it when
# most of their seeded neighbours belong to it, in a few passes, and the
# rest keep their place.
array set pixel {}
set movable {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  lappend movable $inst
  if {[string match "u_pixels.*" [$inst getName]]} {
    set pixel([$inst getName]) 1
  } elseif {[string match "u_*" [$inst getName]]} {
    set pixel([$inst getName]) 0
  }
}

for {set pass 0} {$pass < 4} {incr pass} {
  set found {}
  foreach inst $movable {
    set name [$inst getName]
    if {[info exists pixel($name)]} {
      continue
    }
    set votes 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 64} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {[info exists pixel($other_name)]} {
          incr votes $pixel($other_name)
          incr count
        }
      }
    }
    if {$count > 0} {
      lappend found $name [expr {2 * $votes > $count}]
    }
  }
  array set pixel $found
}

expr {srand(1)}
set moved 0
foreach inst $movable {
  set name [$inst getName]
  if {[info exists pixel($name)] && $pixel($name)} {
    set x [expr {int($east_centre + (rand() - 0.5) * 0.8 * $east_width)}]
    set y [lindex [$inst getLocation] 1]
    $inst setLocation $x $y
    incr moved
  }
}
puts "place_seed: $moved of [llength $movable] cells moved to the east region"

# --------------------------------------------------------- global placement ----
set arguments [list -skip_initial_place -density $::env(PLACE_DENSITY) -timing_driven]
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend arguments -routability_driven
}
global_placement {*}$arguments

# ------------------------------------------------------------------- scan ----
set ::scan_stitch_placed 1
source $::env(FLOW_DIR)/scan_stitch.tcl
