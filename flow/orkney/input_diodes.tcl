# ============================================================================
# input_diodes.tcl            Diodes beside top gates that partitions drive
# ============================================================================

# A top wire from a partition output reaches its driver only through the
# partition's pin, on a higher metal than the gate it ends on, so the
# kit's strict antenna deck gives that driver no credit on the lower
# layers. Every top cell input on such a net needs a diode of the net
# beside it. Repair keeps adding gates to these nets (hold cells on the
# hops and at the pixel chain's end), and in orkney run 48 the fast hold
# pass put hold21020 ahead of the diode on px_data[34], whose Metal2
# ratio then read 308.5 against 200. So the diodes are not placed once:
# every legalisation from the tree stage on first puts a diode beside each
# such gate that has none within the limit, then checks every gate.
# Unlike the partition's port nets these nets stay open to repair, since
# a hop's hold cells can only go on them.

# ------------------------------------------------------- partition nets ----
# The signal nets that a partition output drives
proc input_diode_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "march"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "SIGNAL"} {
        lappend nets $net
      }
    }
  }
  if {![llength $nets]} {
    utl::error FLW 950 "input_diodes.tcl: no partition output net found"
  }
  return [lsort -unique $nets]
}

# A gate gets a diode when none of its net stands within the limit, um,
# and at most three in one session. On orkney run 48 the strict deck
# passed top gates whose nearest diode stood 15 to 34 um away (the pixel
# receiver's registers, in rows too full to take one nearer), and flagged
# only the two gates without a diode on their net. With a new diode for
# every gate over 15 um, at each of the ECO's legalisations, the build of
# 2548274 put 25 diodes on px_data[50] and 32 on px_data[39], over about
# 150 um, and 107 pins broke the 1 ns slew limit at the slow corner.
set ::input_diode_limit 40.0
set ::input_diode_tries 3
set ::input_diode_given [dict create]

# Each top gate on a partition net, with its net and the gap between its
# cell and the nearest diode of that net (-1 when the net has none)
proc input_diode_gates {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set gates {}
  foreach net [input_diode_nets] {
    set diodes {}
    set cells  {}
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        lappend diodes $inst
      } elseif {![[$inst getMaster] isBlock] && [$sink isInputSignal]} {
        lappend cells $inst
      }
    }
    foreach cell $cells {
      set gate [$cell getBBox]
      set nearest -1
      foreach inst $diodes {
        set box [$inst getBBox]
        set gap_x [expr {max(0, [$box xMin] - [$gate xMax], [$gate xMin] - [$box xMax])}]
        set gap_y [expr {max(0, [$box yMin] - [$gate yMax], [$gate yMin] - [$box yMax])}]
        set distance [expr {($gap_x + $gap_y) / double($dbu)}]
        if {$nearest < 0 || $distance < $nearest} {
          set nearest $distance
        }
      }
      lappend gates [list $cell $net $nearest]
    }
  }
  return $gates
}

# ------------------------------------------------------------ placement ----
# A new diode starts at its cell's east edge, and the cells around that
# cell are freed for the legaliser that follows. In the ECO every other
# cell is locked, and on orkney run 48's final layout new diodes then
# landed up to 47 um from their cell beside the pixel receiver's
# registers. Returns the number of new diodes and the cells freed.
proc input_diode_top_up {window} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set reach [expr {round($window * $dbu)}]
  set areas {}
  foreach entry [input_diode_gates] {
    lassign $entry cell net nearest
    if {$nearest >= 0 && $nearest <= $::input_diode_limit} {
      continue
    }
    set gate [$cell getName]
    if {[dict exists $::input_diode_given $gate] && [dict get $::input_diode_given $gate] >= $::input_diode_tries} {
      continue
    }
    dict incr ::input_diode_given $gate
    set name "antenna_top_[incr ::input_diode_serial]"
    while {[$block findInst $name] ne "NULL"} {
      set name "antenna_top_[incr ::input_diode_serial]"
    }
    set box  [$cell getBBox]
    set inst [odb::dbInst_create $block $diode $name]
    $inst setLocation [$box xMax] [$box yMin]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  puts "input diodes: [llength $areas] diodes added beside top gates on partition nets"
  if {![llength $areas]} {
    return {0 {}}
  }
  global_connect

  set freed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      continue
    }
    set box [$inst getBBox]
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        $inst setPlacementStatus PLACED
        lappend freed $inst
        break
      }
    }
  }
  return [list [llength $areas] $freed]
}
set ::input_diode_serial 0

# ---------------------------------------------------------------- check ----
# A gate without a diode of its net fails the stage. A diode farther than
# the limit is reported, since the legaliser can find no nearer site in
# full rows: at global routing of the build of e8033f4 one landed 54.7 um
# from its gate (fanout20985 on px_data[39]) after three rounds. The ECO
# tops such a gate up again, and the strict antenna check of the merged
# layout judges the result.
proc input_diode_check {stage} {
  set worst 0.0
  set worst_name ""
  set faults {}
  set distant {}
  set gates [input_diode_gates]
  foreach entry $gates {
    lassign $entry cell net nearest
    set name "[$net getName] at [$cell getName]"
    if {$nearest < 0} {
      lappend faults $name
    } elseif {$nearest > $::input_diode_limit} {
      lappend distant "$name ([format %.1f $nearest] um)"
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name $name
    }
  }
  puts [format "input diodes %s: %d top gates on partition nets, farthest diode %.2f um (%s)" \
          $stage [llength $gates] $worst $worst_name]
  if {[llength $distant]} {
    utl::warn FLW 952 "input_diodes.tcl: [llength $distant] top gates without a diode within $::input_diode_limit um at $stage: [join [lrange $distant 0 9] {, }]"
  }
  if {[llength $faults]} {
    utl::error FLW 951 "input_diodes.tcl: [llength $faults] top gates without a diode of their net at $stage: [join [lrange $faults 0 9] {, }]"
  }
}

# ------------------------------------------------------------ legalising ----
# Every legalisation of the stage tops the diodes up first and checks
# them after. A gate whose new diode still landed too far gets another,
# with a wider area freed around its cell.
proc input_diode_wrap {stage} {
  set ::input_diode_stage $stage
  if {[info commands ::input_diode_legalise] ne ""} {
    return
  }
  rename ::detailed_placement ::input_diode_legalise
  proc ::detailed_placement {args} {
    lassign [input_diode_top_up 10.0] added freed
    set result [uplevel 1 [list ::input_diode_legalise {*}$args]]
    foreach window {20.0 40.0} {
      foreach inst $freed {
        $inst setPlacementStatus LOCKED
      }
      lassign [input_diode_top_up $window] added freed
      if {!$added} {
        break
      }
      set result [uplevel 1 [list ::input_diode_legalise {*}$args]]
    }
    foreach inst $freed {
      $inst setPlacementStatus LOCKED
    }
    input_diode_check $::input_diode_stage
    return $result
  }
}
