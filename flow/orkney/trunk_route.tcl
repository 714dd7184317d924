# ============================================================================
# trunk_route.tcl             Clock trunk on TopMetal1 and TopMetal2
# ============================================================================

# The global router takes its layers per net class only, and it does not
# hold signal nets to their range when clock nets may go higher: given
# TopMetal1 and TopMetal2 for the trunk, it also took 18 signal nets over
# the partitions on them (orkney run 34). The trunk is therefore routed
# alone first, on TopMetal1 and TopMetal2, and is kept out of the main
# global route as a special net. Its guides stay in the database, and
# release_trunk returns it to the detailed router.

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

proc route_trunk {} {
  set trunk [trunk_nets]

  # Every other routed net is held out of this pass
  set held {}
  foreach net [[ord::get_db_block] getNets] {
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
  source $::env(FASTROUTE_TCL)
}

proc release_trunk {} {
  foreach net [trunk_nets] {
    $net clearSpecial
  }
}
