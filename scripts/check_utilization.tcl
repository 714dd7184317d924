# ============================================================================
# check_utilization.tcl       Partition utilization and top channel widths
# ============================================================================

# Run by openroad from the project's root. Utilization counts every
# instance with a signal pin, the four banks included as the outline was
# sized, over the core area. Fill, decap and tap cells are left out.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set results       [setting RESULTS build/orkney/results/ihp-sg13g2/orkney/base]
set march_results [setting MARCH_RESULTS build/march/results/ihp-sg13g2/march/base]
set checks        [setting CHECKS build/checks]
set stage         [setting STAGE 6_final]
set march_stage   [setting MARCH_STAGE $stage]
set start         52.0
set widest        40.0
set failures      0

# ---------------------------------------------------------------- report ----
file mkdir $checks
set report [open $checks/utilization.rpt w]

proc say {line} {
  puts $line
  puts $::report $line
}

proc fatal {message} {
  say "FAIL  $message"
  say "FAIL  utilization and channels: could not be measured"
  close $::report
  exit 1
}

proc load {file} {
  if {![file readable $file]} {
    fatal "database $file is missing"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  return [[$database getChip] getBlock]
}

foreach {level name} [list march $march_stage orkney $stage] {
  if {$name ne "6_final"} {
    say "NOTE  $level at $name, not the routed database, so its figures are not final"
  }
}

# ----------------------------------------------------------- utilization ----
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set types  [lmap term [$master getMTerms] {$term getSigType}]
    if {"SIGNAL" in $types || "CLOCK" in $types} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

say "partition utilization against the specification's start of $start%"
foreach label {placed routed} name [list 3_place $march_stage] {
  if {$label eq "routed" && $name ne "6_final"} {
    set label "at $name"
  }
  set block [load $march_results/$name.odb]
  set figure [utilization $block]
  say [format "%-36s %6.1f%%  (%+.1f points on the start, %s.odb)" "march $label" $figure [expr {$figure - $start}] $name]
  if {!($figure > 0.0 && $figure < 100.0)} {
    incr failures
    say "FAIL  march $label utilization $figure% is not a utilization"
  }
}
say ""

# -------------------------------------------------------------- channels ----
# A channel is the gap between two neighbouring macros that face each
# other. It is plain when no standard cell stands in it, and a plain
# channel or any gap between partitions may be at most 40 um wide.
set top [load $results/$stage.odb]
set dbu [$top getDbUnitsPerMicron]
set macros     {}
set partitions {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
  if {[[$inst getMaster] getName] eq "march"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort $partitions]
if {$partitions ne {u_march0 u_march1 u_march2 u_march3}} {
  fatal "the top holds partitions {$partitions}, not u_march0 to u_march3"
}

proc overlap {low_a high_a low_b high_b} {
  return [expr {min($high_a, $high_b) - max($low_a, $low_b)}]
}

# Cells with a signal pin that stand in a gap
proc cells_in {block xlow ylow xhigh yhigh} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $xhigh && [$box xMax] > $xlow && [$box yMin] < $yhigh && [$box yMax] > $ylow} {
      set types [lmap term [[$inst getMaster] getMTerms] {$term getSigType}]
      if {"SIGNAL" in $types || "CLOCK" in $types} {
        incr count
      }
    }
  }
  return $count
}

set gaps {}
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    set b [$second getBBox]
    if {$first eq $second} {
      continue
    }

    # Facing edges, second east or north of first
    if {[$b xMin] >= [$a xMax] && [overlap [$a yMin] [$a yMax] [$b yMin] [$b yMax]] > 0} {
      set box [list [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]]
    } elseif {[$b yMin] >= [$a yMax] && [overlap [$a xMin] [$a xMax] [$b xMin] [$b xMax]] > 0} {
      set box [list [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]]
    } else {
      continue
    }

    # Neighbours only: no third macro in between
    set between 0
    foreach third $macros {
      set c [$third getBBox]
      if {$third ne $first && $third ne $second &&
          [$c xMin] < [lindex $box 2] && [$c xMax] > [lindex $box 0] &&
          [$c yMin] < [lindex $box 3] && [$c yMax] > [lindex $box 1]} {
        set between 1
      }
    }
    if {$between} {
      continue
    }
    if {[$b xMin] >= [$a xMax]} {
      set width [expr {double([lindex $box 2] - [lindex $box 0]) / $dbu}]
    } else {
      set width [expr {double([lindex $box 3] - [lindex $box 1]) / $dbu}]
    }
    lappend gaps [list [$first getName] [$second getName] $width [cells_in $top {*}$box]]
  }
}
if {[llength $gaps] < 3} {
  fatal "fewer than three gaps between macros found at the top"
}

say "top gaps between facing macros, $results/$stage.odb"
say [format "%-52s %9s %7s  %s" "gap" "width um" "cells" "kind"]
set seen {}
foreach gap [lsort -index 0 $gaps] {
  lassign $gap west east width cells
  dict set seen "$west $east" 1
  set between_partitions [expr {$west in $partitions && $east in $partitions}]
  set plain [expr {$cells == 0}]
  set kind [expr {$between_partitions ? "partition channel" : ($plain ? "plain channel" : "region with logic")}]
  set verdict ""
  if {($between_partitions || $plain) && $width > $widest} {
    incr failures
    set verdict "  FAIL over $widest um"
  }
  if {$between_partitions && $cells} {
    set verdict "$verdict  ($cells cells)"
  }
  say [format "%-52s %9.1f %7d  %s%s" "$west - $east" $width $cells $kind $verdict]
}
foreach index {0 1 2} {
  set pair "u_march$index u_march[expr {$index + 1}]"
  if {![dict exists $seen $pair]} {
    incr failures
    say "FAIL  no channel found between [join $pair { and }]"
  }
}
say ""

# --------------------------------------------------------------- verdict ----
if {$failures} {
  say "FAIL  utilization and channels, items failed: $failures"
  close $report
  exit 1
}
say "PASS  utilization and channels: partition figures read, every channel at most $widest um"
close $report
