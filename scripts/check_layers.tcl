# ============================================================================
# check_layers.tcl            Top signal routing layers and partition keep-out
# ============================================================================

# Run by openroad from the project's root on the top's routed database.
# Signal wires and vias stay at or below Metal5 and never run over a
# partition. Clock nets may use TopMetal1 and TopMetal2, and only TopMetal2
# over a partition. The clock trunk (root, stem, level-1 and level-2 nets)
# runs at least 90% of its wire on TopMetal1 and TopMetal2. Power is special
# wiring and is not judged here.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set results  [setting RESULTS build/orkney/results/ihp-sg13g2/orkney/base]
set stage    [setting STAGE 6_final]
set checks   [setting CHECKS build/checks]
set database $results/$stage.odb
set failures 0

# ---------------------------------------------------------------- report ----
file mkdir $checks
set report [open $checks/layers.rpt w]

proc say {line} {
  puts $line
  puts $::report $line
}

proc fatal {message} {
  say "FAIL  $message"
  say "FAIL  top routing layers: could not be checked"
  close $::report
  exit 1
}

if {![file readable $database]} {
  fatal "database $database is missing"
}
if {$stage ne "6_final"} {
  say "NOTE  $stage is not the routed database"
}
read_db $database
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set ceiling [[$tech findLayer Metal5] getRoutingLevel]

# ------------------------------------------------------------ partitions ----
# A wire may enter a partition's outline only to reach one of its pins.
# The access may stand up to 2 um past the pin, the size of a via landing
# from the top metals.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "march"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  fatal "the top holds [llength $partitions] partitions, not four"
}
set reach [expr {round(2.0 * $dbu)}]
set pin_boxes {}
foreach inst $partitions {
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      set box [$term getBBox]
      dict lappend pin_boxes [[$term getNet] getName] [list \
        [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
}

proc over_partition {net xlow ylow xhigh yhigh} {
  foreach inst $::partitions {
    set box [$inst getBBox]
    set left   [expr {max($xlow, [$box xMin])}]
    set bottom [expr {max($ylow, [$box yMin])}]
    set right  [expr {min($xhigh, [$box xMax])}]
    set top    [expr {min($yhigh, [$box yMax])}]
    if {$right <= $left || $top <= $bottom} {
      continue
    }
    set excused 0
    if {[dict exists $::pin_boxes $net]} {
      foreach pin [dict get $::pin_boxes $net] {
        lassign $pin pin_left pin_bottom pin_right pin_top
        if {$left >= $pin_left && $bottom >= $pin_bottom && $right <= $pin_right && $top <= $pin_top} {
          set excused 1
        }
      }
    }
    if {!$excused} {
      return [$inst getName]
    }
  }
  return ""
}

# ------------------------------------------------------------ clock nets ----
# Nets from the clk port through buffers, inverters and clock gates, and
# every net that clock tree synthesis marked as a clock
set clocks {}
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fatal "port clk or its net is missing"
}
set pending [list [$port getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $clocks [$net getName]]} {
    continue
  }
  dict set clocks [$net getName] 1
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {![$term isInputSignal] || [$master isBlock] ||
        ![regexp {^sg13g2_(buf|inv|clkbuf|clkinv|slgcp|lgcp)} [$master getName]]} {
      continue
    }
    foreach output [[$term getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clocks [$net getName] 1
  }
}

# ---------------------------------------------------------------- wiring ----
proc record {kind net detail} {
  global found
  dict lappend found $kind "$net $detail"
}

# A via is judged by its top layer
proc layer_name {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    return [[$via getTopLayer] getName]
  }
  return [[$shape getTechLayer] getName]
}

proc special_layer_name {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    return [[$via getTopLayer] getName]
  }
  return [[$box getTechLayer] getName]
}

set levels {}
foreach layer [$tech getLayers] {
  dict set levels [$layer getName] [$layer getRoutingLevel]
}

set trunk_pattern {^clock_(root|centre|west_[0-9]+|east_[0-9]+|tap[0-3]_branch_[0-9]+|tap[0-3])$}
set trunk_nets  0
set trunk_high  0.0
set trunk_low   0.0
set found       {}
set routed      0
set unrouted    {}
set high_clocks {}
set paths       [odb::new_dbWirePathItr]
set path        [odb::new_dbWirePath]
set item        [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name  [$net getName]
  set clock [dict exists $clocks $name]
  set wire  [$net getWire]
  set wired [expr {$wire ne "NULL" && ![$wire isGlobalWire]}]
  if {!$wired && ![llength [$net getSWires]]} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend unrouted $name
    }
    continue
  }
  incr routed
  set trunk [regexp $trunk_pattern $name]
  incr trunk_nets $trunk

  # Route and special shapes of the net alike
  set shapes {}
  if {$wired} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [$item cget -shape]
        lappend shapes [list [layer_name $shape] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$shape isVia]]
      }
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      lappend shapes [list [special_layer_name $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box isVia]]
    }
  }

  foreach shape $shapes {
    lassign $shape layer xlow ylow xhigh yhigh via
    set high [expr {[dict get $levels $layer] > $ceiling}]
    if {$trunk && !$via} {
      set length [expr {double(max($xhigh - $xlow, $yhigh - $ylow)) / $dbu}]
      if {$high} {
        set trunk_high [expr {$trunk_high + $length}]
      } else {
        set trunk_low [expr {$trunk_low + $length}]
      }
    }
    set partition [over_partition $name $xlow $ylow $xhigh $yhigh]
    if {$clock} {
      if {$high} {
        dict set high_clocks $name 1
      }
      if {$partition ne "" && $layer ne "TopMetal2"} {
        record clock_over $name "$layer over $partition"
      }
    } else {
      if {$high} {
        record signal_high $name $layer
      }
      if {$partition ne ""} {
        record signal_over $name "$layer over $partition"
      }
    }
  }
}

# --------------------------------------------------------------- summary ----
proc nets_of {kind} {
  if {![dict exists $::found $kind]} {
    return {}
  }
  return [lsort -unique [lmap entry [dict get $::found $kind] {lindex $entry 0}]]
}

say "top routing layers, $database"
say [format "%-48s %8d" "routed nets" $routed]
say [format "%-48s %8d" "clock nets" [dict size $clocks]]
say [format "%-48s %8d" "clock nets on TopMetal1 or TopMetal2" [dict size $high_clocks]]
foreach kind {signal_high signal_over clock_over} \
        text {"signal nets above Metal5" "signal nets over a partition" "clock nets over a partition below TopMetal2"} {
  set nets [nets_of $kind]
  say [format "%-48s %8d" $text [llength $nets]]
  if {[llength $nets]} {
    incr failures
    foreach entry [lrange [dict get $found $kind] 0 4] {
      say "      $entry"
    }
  }
}
set trunk_length [expr {$trunk_high + $trunk_low}]
set trunk_share  [expr {$trunk_length > 0 ? 100.0 * $trunk_high / $trunk_length : 0.0}]
say [format "%-48s %8d" "clock trunk nets" $trunk_nets]
say [format "%-48s %8.1f" "clock trunk wire, um" $trunk_length]
say [format "%-48s %8.1f" "clock trunk wire on TopMetal1 or TopMetal2, %" $trunk_share]
if {$trunk_nets != 18 || $trunk_share < 90.0} {
  incr failures
  say "      the trunk needs 18 nets and 90% of its wire on TopMetal1 or TopMetal2"
}
say [format "%-48s %8d" "nets with two or more pins and no wiring" [llength $unrouted]]
if {[llength $unrouted]} {
  incr failures
  say "      first [lrange $unrouted 0 4]"
}
if {!$routed} {
  fatal "no routed net in $database"
}

# --------------------------------------------------------------- verdict ----
if {$failures} {
  say "FAIL  top routing layers, rules broken: $failures"
  close $report
  exit 1
}
say "PASS  top routing layers: signals at or below Metal5 and off the partitions, clocks on TopMetal2 over them, trunk on the top metals"
close $report
