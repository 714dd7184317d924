# ============================================================================
# eco_hold.tcl                Top's hold-only ECO pass, port nets kept
# ============================================================================

# Hold repair may put its delay cell on an input port's net, ahead of the
# input buffer, where it delays every load of the port. In the build of
# 4a6901f the fast pass put hold22998 (sg13g2_dlygate4sd3_1, 0.599 ns at
# the slow corner) on pose_valid for a register's hold, and so delayed
# the pose port's clock-gate enable too, whose fast hold was +0.915 ns
# and whose slow setup went from +0.639 ns to -0.009 ns. The input port
# nets are therefore kept from the hold repair, which then buffers only
# the failing loads behind the input buffer. The mark is taken off again
# after the repair, because antenna repair must add diodes to these nets.
rename ::repair_timing ::eco_hold_repair_timing
proc ::repair_timing {args} {
  set marked {}
  if {"-hold" in $args} {
    foreach bterm [[ord::get_db_block] getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend marked $net
      }
    }
    puts "eco hold: [llength $marked] input port nets kept from the hold repair"
  }
  set result [uplevel 1 [list ::eco_hold_repair_timing {*}$args]]
  foreach net $marked {
    $net setDoNotTouch 0
  }
  return $result
}

source $::env(FLOW_DIR)/eco.tcl
