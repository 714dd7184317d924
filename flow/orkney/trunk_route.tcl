# ============================================================================
# trunk_route.tcl             Clock trunk on TopMetal1 and TopMetal2
# ============================================================================

# The global router takes its layers per net class only, and it does not
# hold signal nets to their range when clock nets may go higher: given
# TopMetal1 and TopMetal2 for the trunk, it also took 18 signal nets over
# the partitions on them (orkney run 34). The trunk is therefore routed
# alone first, on TopMetal1 and TopMetal2, and is kept out of the main
# global route as a special net. Its guides stay in the database, and
# release_trunk returns it to the detailed router, whose layer range is the
# block's and must then reach TopMetal2. In one session with the main
# global route, the first pass left the parasitic estimator without routes
# to the pins of the second's nets (EST-0026), so the flow routes the trunk
# at the end of the tree stage.

proc trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^clock_(root|centre|west_[0-9]+|east_[0-9]+|tap[0-3]_branch_[0-9]+|tap[0-3])$} [$net getName]]} {
      lappend nets $net
    }
  }
  if {[llength $nets] != 18} {
    utl::error FLW 950 "trunk_route.tcl: expected 18 trunk nets, found [llength $nets]"
  }
  return $nets
}

proc layer_range {minimum maximum} {
  set tech [ord::get_db_tech]
  return "[[$tech findRoutingLayer $minimum] getName]-[[$tech findRoutingLayer $maximum] getName]"
}

# The detailed router has one layer range for every net, and once it
# reaches TopMetal2 for the trunk it also took four signal nets onto
# TopMetal1 (orkney run 36). While the trunk is routed, TopMetal1 and
# TopMetal2 are therefore closed by routing obstructions everywhere except
# around the trunk's guides on that layer. The margin of one global-route
# cell leaves the trunk's wide wires their spacing at the guide edges.
set ::trunk_margin 7.2

# The kit's TopMetal2 rule TM2.bR asks 5.0 um beside a line wider than
# 2.5 um over a parallel run of more than 50 um. The detailed router holds
# the trunk, a net with a non-default rule, to the layer's 2.0 um instead,
# and ran it 2.66 um beside the first VSS strap for up to 190 um (orkney
# run 39, four TM2.bR errors). Every such strap is therefore edged on both
# long sides by an obstruction 3.0 um deep while the trunk is routed, so
# that 2.0 um from the obstruction is 5.0 um from the strap.
set ::strap_rule_width 2.5
set ::strap_band       3.0

proc strap_bands {layer} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set wide  [expr {round($::strap_rule_width * $dbu)}]
  set band  [expr {round($::strap_band * $dbu)}]
  set rects {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set width  [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        if {min($width, $height) <= $wide} {
          continue
        }
        if {$width >= $height} {
          lappend rects [list [$box xMin] [expr {[$box yMin] - $band}] [$box xMax] [$box yMin]]
          lappend rects [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $band}]]
        } else {
          lappend rects [list [expr {[$box xMin] - $band}] [$box yMin] [$box xMin] [$box yMax]]
          lappend rects [list [$box xMax] [$box yMin] [expr {[$box xMax] + $band}] [$box yMax]]
        }
      }
    }
  }
  return $rects
}

proc clear_spans {covered low high} {
  set spans {}
  set edge $low
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span from to
    if {$from > $edge} {
      lappend spans [list $edge $from]
    }
    set edge [expr {max($edge, $to)}]
  }
  if {$edge < $high} {
    lappend spans [list $edge $high]
  }
  return $spans
}

proc close_top_metals {} {
  set block  [ord::get_db_block]
  set tech   [ord::get_db_tech]
  set die    [$block getDieArea]
  set margin [expr {round($::trunk_margin * [$block getDefUnits])}]
  set count  0
  foreach name {TopMetal1 TopMetal2} {
    set layer [$tech findLayer $name]

    # Trunk guides on this layer, widened and clipped to the die
    set boxes {}
    foreach net [trunk_nets] {
      foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] ne $name} {
          continue
        }
        set box [$guide getBox]
        lappend boxes [list \
          [expr {max([$box xMin] - $margin, [$die xMin])}] \
          [expr {max([$box yMin] - $margin, [$die yMin])}] \
          [expr {min([$box xMax] + $margin, [$die xMax])}] \
          [expr {min([$box yMax] + $margin, [$die yMax])}]]
      }
    }

    # Die less the boxes, slab by slab in x, merged along x
    set edges [list [$die xMin] [$die xMax]]
    foreach box $boxes {
      lappend edges [lindex $box 0] [lindex $box 2]
    }
    set edges [lsort -integer -unique $edges]
    set open {}
    set rects {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
      set covered {}
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $left && $x1 >= $right} {
          lappend covered [list $y0 $y1]
        }
      }
      set next {}
      foreach span [clear_spans $covered [$die yMin] [$die yMax]] {
        if {[dict exists $open $span]} {
          dict set next $span [dict get $open $span]
        } else {
          dict set next $span $left
        }
      }
      dict for {span start} $open {
        if {![dict exists $next $span]} {
          lappend rects [list $start [lindex $span 0] $left [lindex $span 1]]
        }
      }
      set open $next
    }
    dict for {span start} $open {
      lappend rects [list $start [lindex $span 0] [$die xMax] [lindex $span 1]]
    }

    if {$name eq "TopMetal2"} {
      set bands [strap_bands $layer]
      utl::info FLW 955 "trunk_route.tcl: [llength $bands] obstructions beside the wide TopMetal2 straps"
      lappend rects {*}$bands
    }
    foreach rect $rects {
      odb::dbObstruction_create $block $layer {*}$rect
      incr count
    }
  }
  utl::info FLW 953 "trunk_route.tcl: TopMetal1 and TopMetal2 closed to other nets by $count obstructions"
}

proc open_top_metals {} {
  set removed 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set layer [[[$obstruction getBBox] getTechLayer] getName]
    if {$layer in {TopMetal1 TopMetal2} && [$obstruction getInstance] eq "NULL"} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed} {
    utl::info FLW 954 "trunk_route.tcl: $removed obstructions on TopMetal1 and TopMetal2 removed"
  }
}

proc route_trunk {} {
  open_top_metals
  set block [ord::get_db_block]
  set trunk [trunk_nets]
  set signal [layer_range [$block getMinRoutingLayer] [$block getMaxRoutingLayer]]
  set clock  $signal
  if {[$block getMinLayerForClock] > 0} {
    set clock [layer_range [$block getMinLayerForClock] [$block getMaxLayerForClock]]
  }

  # Every other routed net is held out of this pass
  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && $net ni $trunk} {
      $net setSpecial
      lappend held $net
    }
  }
  set_routing_layers -signal TopMetal1-TopMetal2 -clock TopMetal1-TopMetal2
  global_route -verbose
  foreach net $held {
    $net clearSpecial
  }

  set guides 0
  foreach net $trunk {
    incr guides [llength [$net getGuides]]
    $net setSpecial
  }
  if {!$guides} {
    utl::error FLW 951 "trunk_route.tcl: the trunk has no global route"
  }
  utl::info FLW 952 "trunk_route.tcl: [llength $trunk] trunk nets routed in $guides guides, held from the main global route"
  set_routing_layers -signal $signal -clock $clock
}

proc release_trunk {} {
  set block [ord::get_db_block]
  foreach net [trunk_nets] {
    $net clearSpecial
  }
  set bottom [[[ord::get_db_tech] findRoutingLayer [$block getMinRoutingLayer]] getName]
  set_routing_layers -signal $bottom-TopMetal2 -clock $bottom-TopMetal2
  close_top_metals
}
