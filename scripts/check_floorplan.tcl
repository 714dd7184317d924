# ============================================================================
# check_floorplan.tcl         Placed level against the floorplan targets
# ============================================================================

# Reads the flow's settings and the floorplan and placed databases of one
# level. A missing file, setting or figure fails the check.
set level   $::env(LEVEL)
set results $::env(RESULTS)
set flow    [expr {[info exists ::env(FLOW)] ? $::env(FLOW) : "flow"}]
set passed  0
set failed  0
set unjudged 0

proc verdict {name ok {detail ""}} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS  $name $detail"
  } else {
    incr failed
    puts "FAIL  $name: $detail"
  }
}

proc fatal {message} {
  puts "FAIL  $message"
  puts "0 passed, 1 failed"
  exit 1
}

# -------------------------------------------------------------- settings ----
proc setting {name files} {
  foreach file $files {
    if {![file readable $file]} {
      fatal "setting file $file is missing"
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regexp -line "^export\\s+$name\\s+\\??=\\s*(\\S+)\\s*$" $text -> value]} {
      return $value
    }
  }
  fatal "setting $name not found in $files"
}
set files [list $flow/$level/config.mk $flow/settings.mk]
set top_layer [setting MAX_ROUTING_LAYER $files]
foreach name {TOP_WEST_REGION TOP_CHANNEL TOP_SOUTH_BAND TOP_ASPECT} {
  set plan($name) [setting $name $files]
  if {![string is double -strict $plan($name)]} {
    fatal "setting $name = $plan($name) is not a number"
  }
}

# -------------------------------------------------------------- databases ----
foreach stage {2_floorplan 3_place} {
  if {![file readable $results/$stage.odb]} {
    fatal "database $results/$stage.odb is missing"
  }
}
read_db $results/3_place.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set die_width  [um [$die xMax]]
set die_height [um [$die yMax]]

proc port_box {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    fatal "port $name not found"
  }
  set box [$term getBBox]
  if {[$box xMax] <= [$box xMin]} {
    fatal "port $name has no placed pin"
  }
  return $box
}

proc ports {block pattern} {
  set names {}
  foreach term [$block getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  if {![llength $names]} {
    fatal "no port matches $pattern"
  }
  return $names
}

proc edge_of {block name} {
  set box [port_box $block $name]
  if {[$box xMin] == 0}                       { return west }
  if {[$box xMax] == [[$block getDieArea] xMax]} { return east }
  if {[$box yMin] == 0}                       { return south }
  if {[$box yMax] == [[$block getDieArea] yMax]} { return north }
  return inside
}

proc pins_on {block patterns edge lower upper} {
  set wrong {}
  foreach pattern $patterns {
    foreach name [ports $block $pattern] {
      set box [port_box $block $name]
      set along [expr {$edge eq "west" || $edge eq "east" ? ([$box yMin] + [$box yMax]) / 2.0
                                                          : ([$box xMin] + [$box xMax]) / 2.0}]
      set along [expr {$along / $::dbu}]
      if {[edge_of $block $name] ne $edge || $along < $lower || $along > $upper} {
        lappend wrong $name
      }
    }
  }
  verdict "pins [join $patterns] on the $edge edge within [format %.0f $lower] to [format %.0f $upper] um" \
    [expr {![llength $wrong]}] [expr {[llength $wrong] ? "[llength $wrong] misplaced, first [lrange $wrong 0 3]" : ""}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# ------------------------------------------------------------- routing ----
verdict "signal routing ends at Metal5" [expr {$top_layer eq "Metal5"}] "(MAX_ROUTING_LAYER $top_layer)"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
set supply_layers {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[[$term getNet] getSigType] in {POWER GROUND}} {
        lappend supply_layers $layer
      } elseif {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$term getName]
      }
    }
  }
}
verdict "signal pins at or below $top_layer" [expr {![llength $high]}] [lrange $high 0 3]
set supply_layers [lsort -unique $supply_layers]
set supply_layer [expr {$level eq "march" ? "TopMetal1" : "TopMetal2"}]
verdict "supply pins on $supply_layer" [expr {$supply_layers eq $supply_layer}] "(found $supply_layers)"

# ============================================================================
#  march partition
# ============================================================================
if {$level eq "march"} {

  # ----------------------------------------------------- utilization ----
  # At the start, cells without buffers count each flop at its scan twin's
  # area, as the outline was sized
  set db [ord::get_db]
  set start [odb::dbDatabase_create]
  odb::read_db $start $results/2_floorplan.odb
  set start_block [[$start getChip] getBlock]
  set area 0.0
  foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
      continue
    }
    set own [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set twin [$start findMaster "sg13g2_s[string range $name 7 end]"]
    if {[string match sg13g2_df* $name] && $twin ne "NULL"} {
      set own [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    }
    set area [expr {$area + $own}]
  }
  set start_core [$start_block getCoreArea]
  set utilization [expr {100.0 * $area / ([um [$start_core dx]] * [um [$start_core dy]])}]
  set target [expr {100.0 * [setting UTILIZATION $files]}]
  verdict "start utilization [format %.1f%% $utilization] against $target%" \
    [expr {abs($utilization - $target) <= 1.0}]

  set placed 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed [expr {$placed + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  puts [format "INFO  placed utilization %.1f%%" [expr {100.0 * $placed / [um [$core dx]] / [um [$core dy]]}]]

  # ------------------------------------------------------------ banks ----
  set north {}
  set south {}
  foreach inst $macros {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient eq "R0" && [$box yMax] == [$core yMax]} {
      lappend north $inst
    } elseif {$orient eq "MX" && [$box yMin] == [$core yMin]} {
      lappend south $inst
    }
  }
  verdict "four banks: two R0 flush north, two MX flush south" \
    [expr {[llength $macros] == 4 && [llength $north] == 2 && [llength $south] == 2}] \
    "([llength $north] north, [llength $south] south of [llength $macros])"
  set band_low  [$core yMin]
  set band_high [$core yMax]
  foreach row [list $north $south] side {north south} {
    if {[llength $row] != 2} {
      continue
    }
    set boxes [lsort -integer -index 0 [lmap inst $row {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]
    set gap [um [expr {[lindex $boxes 1 0] - [lindex $boxes 0 1]}]]
    verdict "gap between the $side banks [format %.2f $gap] um" [expr {abs($gap - 60.0) < 0.5}]
    if {$side eq "north"} {
      set band_high [[[lindex $row 0] getBBox] yMin]
    } else {
      set band_low [[[lindex $row 0] getBBox] yMax]
      set gap_low  [um [lindex $boxes 0 1]]
      set gap_high [um [lindex $boxes 1 0]]
    }
  }

  # -------------------------------------------------------- keep-outs ----
  set inside {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] &&
          [[$inst getBBox] xMax] > [$box xMin] && [[$inst getBBox] xMin] < [$box xMax] &&
          [[$inst getBBox] yMax] > [$box yMin] && [[$inst getBBox] yMin] < [$box yMax]} {
        lappend inside [$inst getName]
      }
    }
  }
  verdict "keep-outs ([llength [$block getBlockages]]) hold no cell" \
    [expr {[llength [$block getBlockages]] >= 4 && ![llength $inside]}] [lrange $inside 0 3]

  # ------------------------------------------------------------- pins ----
  pins_on $block {rf_in_* px_in_*}  west [um $band_low] [um $band_high]
  pins_on $block {rf_out_* px_out_*} east [um $band_low] [um $band_high]
  set uneven {}
  foreach name [concat [ports $block rf_in_*] [ports $block px_in_*]] {
    set twin [string map {_in_ _out_} $name]
    if {[$block findBTerm $twin] eq "NULL" ||
        [[port_box $block $name] yMin] != [[port_box $block $twin] yMin]} {
      lappend uneven $name
    }
  }
  verdict "each chain input at its output's height" [expr {![llength $uneven]}] [lrange $uneven 0 3]
  if {[info exists gap_low]} {
    pins_on $block {clk rst_n scan_en test_mode chain_last scan_in* scan_out*} south $gap_low $gap_high
  } else {
    verdict "south gap found" 0 "no south bank pair"
  }
}

# ============================================================================
#  orkney top
# ============================================================================
if {$level eq "orkney"} {
  set aspect [expr {$die_width / $die_height}]
  verdict "outline [format "%.0f x %.0f um, %.2f:1" $die_width $die_height $aspect]" \
    [expr {abs($aspect - $plan(TOP_ASPECT)) <= 0.25}]

  # ------------------------------------------------------- partitions ----
  set partitions {}
  set srams {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "march"} {
      lappend partitions $inst
    } else {
      lappend srams $inst
    }
  }
  set partitions [lmap pair [lsort -dictionary -index 0 [lmap inst $partitions {list [$inst getName] $inst}]] {
    lindex $pair 1
  }]
  set row_ok [expr {[llength $partitions] == 4}]
  set channels {}
  set previous ""
  foreach inst $partitions {
    if {[$inst getOrient] ne "R0" || [[$inst getBBox] yMin] != [[[lindex $partitions 0] getBBox] yMin]} {
      set row_ok 0
    }
    if {$previous ne ""} {
      lappend channels [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
    }
    set previous $inst
  }
  verdict "four partitions R0 in one row, west to east by name" $row_ok
  set widest [expr {[llength $channels] ? [tcl::mathfunc::max {*}$channels] : 1e9}]
  set narrowest [expr {[llength $channels] ? [tcl::mathfunc::min {*}$channels] : -1}]
  verdict "channels [join [lmap c $channels {format %.1f $c}] {, }] um, at most 40" \
    [expr {[llength $channels] == 3 && $widest <= 40.0 && $narrowest >= 0.0}]
  set band [um [expr {[[[lindex $partitions 0] getBBox] yMin] - [$core yMin]}]]
  verdict "south band [format %.1f $band] um" [expr {abs($band - $plan(TOP_SOUTH_BAND)) <= 1.0}]

  set west_edge [expr {[um [$core xMin]] + $plan(TOP_WEST_REGION)}]
  set outside {}
  foreach inst $srams {
    if {[um [[$inst getBBox] xMax]] > $west_edge} {
      lappend outside [$inst getName]
    }
  }
  verdict "two staging SRAMs in the west region" [expr {[llength $srams] == 2 && ![llength $outside]}] $outside

  # -------------------------------------------------------- keep-outs ----
  set crowded {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set i 0} {$i < [llength $partitions] - 1} {incr i} {
      set left  [[[lindex $partitions $i] getBBox] xMax]
      set right [[[lindex $partitions [expr {$i + 1}]] getBBox] xMin]
      if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] >= [[[lindex $partitions 0] getBBox] yMin]} {
        lappend crowded [$inst getName]
      }
    }
  }
  verdict "channels hold no cell" [expr {![llength $crowded]}] [lrange $crowded 0 3]

  # ------------------------------------------------------------- pins ----
  pins_on $block {m_axi_*} south 0 [expr {$die_width / 3}]
  pins_on $block {pix_*} north [expr {2 * $die_width / 3}] $die_width
  pins_on $block {pose_* s_axil_* clk_lite_out lite_rst_n irq} north 0 $west_edge
  pins_on $block {clk rst_n scan_en test_mode scan_in* scan_out*} south \
    [expr {$die_width / 2 - 100}] [expr {$die_width / 2 + 100}]

  # ------------------------------------------------------ supply layers ----
  # TopMetal1 of the top's grid never runs over a partition
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        foreach inst $partitions {
          set box [$inst getBBox]
          if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] &&
              [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
            lappend over [$inst getName]
          }
        }
      }
    }
  }
  verdict "no top TopMetal1 over a partition" [expr {![llength $over]}] [lsort -unique $over]
}

# ---------------------------------------------------------- scan chains ----
set scan_cells 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_cells
  }
}
if {$scan_cells} {
  verdict "scan chains" 0 "$scan_cells scan cells present, but the chain trace is not written yet"
} else {
  incr unjudged
  puts "NOT JUDGED  scan chains: none inserted yet"
}

puts "$passed passed, $failed failed, $unjudged not judged"
if {$failed} {
  exit 1
}
