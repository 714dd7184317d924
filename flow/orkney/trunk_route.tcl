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

proc route_trunk {} {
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
}
