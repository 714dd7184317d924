# ============================================================================
# input_diodes.tcl            Diodes beside the gates of the partition's inputs
# ============================================================================

# A top wire that ends on a partition input reaches the gate behind it in
# the merged layout, where neither the top's router nor its antenna check
# sees that gate. Every signal input therefore gets a diode beside each
# cell that it drives, so the gate is protected whatever the top's wire.
# The kit's strict antenna deck counts a diode only where it joins the
# gate's wire at or below the layer being judged, so the diode must stand
# beside the gate that the port net ends on when the layout is routed.
#
# In the Release 1.2 build (march run 19) the tree stage's hold repair put
# a delay cell on 159 of the 164 input nets, ahead of the input buffer, and
# the diodes placed beside the input buffers ended 66 um from that gate at
# the median and 281 um at most; 21 hop nets broke the strict deck's ratio
# at those delay cells, and the legaliser had moved the diodes away from
# the input buffers too (13 um at the median, 177 um at most). Placing the
# diodes again after that repair left 68 of them over 15 um from their
# cell, since hold cells crowd the partition's edge by then (trial on run
# 19's placement). So the diodes are placed once, at placement, and each
# diode and the cell beside it are fixed there (FIRM), and the port net is
# marked dont_touch, so that every later stage builds around them and no
# repair puts another gate on the port net. In the same trial the tree
# stage then inserted 991 hold cells (978 before), all behind the input
# cells, and every diode stayed within 7.6 um of its cell. Marking the
# cells dont_touch as well made it insert 3,836, since hold cells then
# went in front of each register behind them.

# ---------------------------------------------------------- port nets ----
# The signal nets of the partition's inputs
proc input_diode_nets {} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  if {![llength $nets]} {
    utl::error FLW 940 "input_diodes.tcl: no signal input found"
  }
  return $nets
}

# A diode ends at most this far from its cell, um
set ::input_diode_limit 15.0

# ------------------------------------------------------------ placement ----
# Puts a diode beside each cell that a port net drives and legalises; then
# fixes each diode and its cell in place, and marks the port net
# dont_touch, a mark that the database keeps for the later stages' repair
# and the ECO. Repair may still resize the cell (input_diode_wrap).
proc input_diode_place {} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set nets  [input_diode_nets]
  set count 0
  foreach net $nets {
    set gates {}
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        lappend gates [$sink getInst]
      }
    }
    if {![llength $gates]} {
      utl::error FLW 941 "input_diodes.tcl: input net [$net getName] drives no cell"
    }
    foreach gate $gates {
      set location [$gate getLocation]
      set inst [odb::dbInst_create $block $diode "antenna_input_[incr count]"]
      $inst setLocation [lindex $location 0] [lindex $location 1]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
    }
  }

  # Diodes join the supplies, then find legal sites beside their cells
  global_connect
  detailed_placement
  check_placement
  input_diode_check 3_place

  foreach net $nets {
    foreach sink [$net getITerms] {
      [$sink getInst] setPlacementStatus FIRM
    }
  }
  input_diode_guard 1
  puts "input diodes: $count diodes and their cells fixed, [llength $nets] input port nets kept from repair"
}

# ----------------------------------------------------- legalising again ----
# Repair may give a fixed input cell a larger master, which then overlaps
# its fixed diode: four of 164 did so at the tree stage of the trial, and
# the placement check failed. Each later stage therefore legalises through
# a wrapper that frees the fixed cells and diodes that overlap another of
# them, legalises, checks every diode's distance and fixes them all again.
proc input_diode_cells {} {
  set cells {}
  foreach net [input_diode_nets] {
    foreach sink [$net getITerms] {
      lappend cells [$sink getInst]
    }
  }
  return $cells
}

proc input_diode_release {} {
  set cells [input_diode_cells]
  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend boxes [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set freed {}
  foreach a $boxes {
    lassign $a ia ax0 ay0 ax1 ay1
    foreach b $boxes {
      lassign $b ib bx0 by0 bx1 by1
      if {$ia ne $ib && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        $ia setPlacementStatus PLACED
        $ib setPlacementStatus PLACED
        dict set freed [$ia getName] 1
      }
    }
  }
  if {[dict size $freed]} {
    puts "input diodes: [dict size $freed] fixed cells overlap another and are legalised again: [join [lrange [dict keys $freed] 0 9] {, }]"
  }
}

proc input_diode_fix {stage} {
  input_diode_check $stage
  foreach inst [input_diode_cells] {
    $inst setPlacementStatus FIRM
  }
}

# Antenna repair may add a diode to a port net, which the dont_touch mark
# forbids (ODB-0373 on scan_in[3] in the partition's ECO of the first
# build with fixed diodes): the mark is lifted around it.
proc input_diode_guard {on} {
  foreach net [input_diode_nets] {
    $net setDoNotTouch $on
  }
}

proc input_diode_wrap {stage} {
  set ::input_diode_stage $stage
  if {[info commands ::input_diode_legalise] ne ""} {
    return
  }
  rename ::detailed_placement ::input_diode_legalise
  proc ::detailed_placement {args} {
    input_diode_release
    set result [uplevel 1 [list ::input_diode_legalise {*}$args]]
    input_diode_fix $::input_diode_stage
    return $result
  }
  rename ::repair_antennas ::input_diode_repair_antennas
  proc ::repair_antennas {args} {
    input_diode_guard 0
    set result [uplevel 1 [list ::input_diode_repair_antennas {*}$args]]
    input_diode_guard 1
    return $result
  }
}

# ---------------------------------------------------------------- check ----
# Fails unless every cell that a port net drives has a diode of that net
# within the limit. Antenna repair may add more diodes to a port net.
proc input_diode_check {stage} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set nets [input_diode_nets]
  set worst 0.0
  set worst_name ""
  set faults {}
  set count 0
  foreach net $nets {
    set gates {}
    set diodes {}
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        lappend diodes $inst
      } elseif {[$sink isInputSignal]} {
        lappend gates $inst
      }
    }
    set name [$net getName]
    if {![llength $diodes]} {
      lappend faults "$name (no diode)"
      continue
    }
    foreach gate $gates {
      lassign [$gate getLocation] gx gy
      set nearest ""
      foreach inst $diodes {
        lassign [$inst getLocation] dx dy
        set distance [expr {(abs($dx - $gx) + abs($dy - $gy)) / double($dbu)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      incr count
      if {$nearest > $worst} {
        set worst $nearest
        set worst_name "$name at [$gate getName]"
      }
      if {$nearest > $::input_diode_limit} {
        lappend faults "$name at [$gate getName] ([format %.1f $nearest] um)"
      }
    }
  }
  puts [format "input diodes %s: %d cells on %d input nets, farthest diode %.2f um (%s)" \
          $stage $count [llength $nets] $worst $worst_name]
  if {[llength $faults]} {
    utl::error FLW 942 "input_diodes.tcl: [llength $faults] input cells without a diode within $::input_diode_limit um at $stage: [join [lrange $faults 0 9] {, }]"
  }
}
