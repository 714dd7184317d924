# ============================================================================
# hold_share.tcl              Hold-buffer share of one level's cell area
# ============================================================================

# Run by openroad from the project's root. Hold buffers are the cells that
# repair_timing -hold names hold*, and every sg13g2_dlygate* cell wherever
# it stands. The cell area counts every standard cell with a signal pin,
# clock tree, repair and antenna cells included. Fill, decap and tap cells,
# SRAMs and partitions are left out.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set level    [setting LEVEL march]
set stage    [setting STAGE 6_final]
set results  [setting RESULTS build/$level/results/ihp-sg13g2/$level/base]
set checks   [setting CHECKS build/checks]
set limit    10.0
set database $results/$stage.odb

# ---------------------------------------------------------------- report ----
file mkdir $checks
set report [open $checks/hold_share_$level.rpt w]

proc say {line} {
  puts $line
  puts $::report $line
}

proc fatal {message} {
  say "FAIL  $message"
  say "FAIL  hold-buffer share of $::level: could not be measured"
  close $::report
  exit 1
}

if {![file readable $database]} {
  fatal "database $database is missing"
}
if {$stage ne "6_final"} {
  say "NOTE  $stage is not the routed database, so the share is not final"
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------- areas ----
proc area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc has_signal {master} {
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {SIGNAL CLOCK}} {
      return 1
    }
  }
  return 0
}

set cell_area  0.0
set hold_area  0.0
set cells      0
set hold_cells {}
set hold_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![has_signal $master]} {
    continue
  }
  set cell_area [expr {$cell_area + [area $master]}]
  incr cells
  if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
    set hold_area [expr {$hold_area + [area $master]}]
    lappend hold_cells $inst
    dict set hold_names [$inst getName] 1
  }
}
if {!$cells} {
  fatal "no standard cell in $database"
}
set share [expr {100.0 * $hold_area / $cell_area}]

# ------------------------------------------------- SRAM address and data ----
# A hold cell counts against an SRAM input when its output reaches the pin
# directly or through further hold cells and buffers
proc reaches_sram {inst} {
  set found {}
  set visited [dict create [$inst getName] 1]
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach term [$current getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$term getNet] getITerms] {
        set target [$sink getInst]
        set pin    [[$sink getMTerm] getName]
        if {[[$target getMaster] isBlock] && [$sink isInputSignal]} {
          if {[regexp {^[AB]_ADDR} $pin]} {
            lappend found address
          } elseif {[regexp {^[AB]_DIN} $pin]} {
            lappend found data
          }
        } elseif {([dict exists $::hold_names [$target getName]] ||
                   [string match sg13g2_buf_* [[$target getMaster] getName]]) &&
                  ![dict exists $visited [$target getName]]} {
          dict set visited [$target getName] 1
          lappend pending $target
        }
      }
    }
  }
  return [lsort -unique $found]
}

set on_address 0
set on_data    0
foreach inst $hold_cells {
  set kinds [reaches_sram $inst]
  if {"address" in $kinds} {
    incr on_address
  }
  if {"data" in $kinds} {
    incr on_data
  }
}

# --------------------------------------------------------------- summary ----
say "hold-buffer share of $level, $database"
say [format "%-44s %12d" "standard cells counted" $cells]
say [format "%-44s %12.1f um2" "standard-cell area" $cell_area]
say [format "%-44s %12d" "hold buffers (hold*, sg13g2_dlygate*)" [llength $hold_cells]]
say [format "%-44s %12.1f um2" "hold-buffer area" $hold_area]
say [format "%-44s %12d" "hold buffers on SRAM address inputs" $on_address]
say [format "%-44s %12d" "hold buffers on SRAM data inputs" $on_data]
say [format "%-44s %11.2f%%  (limit %.0f%%)" "hold-buffer share" $share $limit]
if {$share > $limit} {
  say [format "FAIL  hold-buffer share of %s %.2f%%, over the limit of %.0f%%" $level $share $limit]
  close $report
  exit 1
}
say [format "PASS  hold-buffer share of %s %.2f%%, within the limit of %.0f%%" $level $share $limit]
close $report
