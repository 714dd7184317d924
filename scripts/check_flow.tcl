# ============================================================================
# check_flow.tcl              Placed partition against its constraints
# ============================================================================

# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or cell placement, or a supply pin off the grid.
set results $::env(RESULTS)
set level   $::env(LEVEL)
set stage   [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set passed  0
set failed  0

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS  $name"
  } else {
    incr failed
    puts "FAIL  $name: $detail"
  }
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $results/$stage.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------- unmatched names ----
# Every object query in the constraints must find something
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list original_COMMAND {*}$args]]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
foreach mode {func shift flow} {
  foreach sdc [list constraints/$level/$mode.sdc constraints/$level/interface.sdc] {
    if {[catch {read_sdc $sdc} message]} {
      lappend ::unmatched "$sdc: $message"
    }
  }
}
verdict "constraints match objects" [expr {![llength $::unmatched]}] [join $::unmatched "; "]

# --------------------------------------------------------- unconstrained ----
# The flow's own constraints, read last, decide what the flow timed
read_sdc $results/$stage.sdc
sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock -generated_clocks
set report [string trim [sta::redirect_string_end]]
verdict "no unconstrained endpoint or unclocked register" [expr {$report eq ""}] $report

# ---------------------------------------------------------------- macros ----
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
foreach inst $macros {
  set box  [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend problems "$name unplaced"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % 5 || $y % 5} {
    lappend problems "$name off the manufacturing grid"
  }
  foreach other $macros {
    set that [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$that xMax] && [$box xMax] > [$that xMin] &&
        [$box yMin] < [$that yMax] && [$box yMax] > [$that yMin]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
verdict "macros placed legally ([llength $macros])" [expr {[llength $macros] && ![llength $problems]}] \
  [expr {[llength $macros] ? [join $problems "; "] : "no macro found"}]

if {[catch {check_placement -verbose} message]} {
  verdict "cells placed legally" 0 $message
} else {
  verdict "cells placed legally" 1 ""
}

# ---------------------------------------------------------------- supply ----
set loose {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$term getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
verdict "every supply pin on a net" [expr {![llength $loose]}] \
  "[llength $loose] loose, first [lrange $loose 0 4]"

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    verdict "$net grid reaches every supply pin" 0 $message
  } else {
    verdict "$net grid reaches every supply pin" $message "check_power_grid found unconnected nodes"
  }
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
