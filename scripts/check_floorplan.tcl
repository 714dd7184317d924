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

  # R90 turns the SRAM's pin edge to the east, towards the region's logic
  set turned {}
  foreach inst $srams {
    if {[$inst getOrient] ne "R90" || [[$inst getBBox] xMin] - [$core xMin] > 1000} {
      lappend turned "[$inst getName] [$inst getOrient]"
    }
  }
  verdict "staging SRAMs R90 against the west edge, pins facing east" \
    [expr {[llength $srams] == 2 && ![llength $turned]}] $turned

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

  # Each partition hangs on the top's TopMetal2 straps: for each supply
  # net, a strap that runs on past both of its edges, with vias to its
  # TopMetal1 pins inside it. Straps that stopped at a partition's edges
  # left its grid an island (orkney run 28).
  set islands {}
  foreach inst $partitions {
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      set across 0
      set vias 0
      if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
          foreach shape [$swire getWires] {
            set inside [expr {[$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]}]
            if {[$shape isVia]} {
              set via [$shape getBlockVia]
              if {$via eq "NULL"} {
                set via [$shape getTechVia]
              }
              if {[[$via getTopLayer] getName] eq "TopMetal2" && $inside &&
                  [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]} {
                incr vias
              }
            } elseif {[[$shape getTechLayer] getName] eq "TopMetal2" && $inside &&
                      [$shape xMin] < [$box xMin] && [$shape xMax] > [$box xMax]} {
              incr across
            }
          }
        }
      }
      if {!$across || !$vias} {
        lappend islands "[$inst getName]/$net_name ($across straps across, $vias vias)"
      }
    }
  }
  verdict "TopMetal2 straps run across every partition, joined to its pins" \
    [expr {![llength $islands]}] $islands
}

# ---------------------------------------------------------- scan chains ----
# Each chain is traced from its scan_in port through buffers, scan inputs and
# lockup latches to its scan_out port. Both levels stitch four chains of
# their own flops, and no flop is left off a chain.
set chain_count 4
set scan_cells {}
set plain_flops {}
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend scan_cells [$inst getName]
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain_flops [$inst getName]
  } elseif {$master eq "sg13g2_slgcp_1"} {
    lappend gates [$inst getName]
  }
}

# The scan elements and ports that a net reaches through buffers
proc scan_sinks {net} {
  set sinks {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend sinks port:[$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        lappend sinks [$inst getName]
      } elseif {$master eq "sg13g2_dllrq_1" && $pin eq "D"} {
        lappend sinks [$inst getName]
      }
    }
  }
  return $sinks
}

# sync_2ff names its stages first_q and q
set second_stages {}
foreach name $scan_cells {
  if {[regexp {^(.*)\.q\$} $name -> prefix]} {
    dict set second_stages $prefix 1
  }
}
set first_stages {}
foreach name $scan_cells {
  if {[regexp {^(.*)\.first_q\$} $name -> prefix] && [dict exists $second_stages $prefix]} {
    lappend first_stages $name
  }
}

set on_chain {}
set twice {}
set broken {}
set lockups 0
for {set k 0} {$k < $chain_count} {incr k} {
  set term [$block findBTerm "scan_in\[$k\]"]
  if {$term eq "NULL"} {
    lappend broken "scan_in\[$k\] missing"
    continue
  }
  set sinks [scan_sinks [$term getNet]]
  set length 0
  set last ""
  set ending ""
  while {1} {
    if {[llength $sinks] != 1} {
      lappend broken "chain $k: [llength $sinks] scan sinks after [expr {$last eq "" ? "scan_in\[$k\]" : $last}]"
      break
    }
    set sink [lindex $sinks 0]
    if {[string match port:* $sink]} {
      set ending [string range $sink 5 end]
      break
    }
    if {[dict exists $on_chain $sink]} {
      lappend twice $sink
      break
    }
    dict set on_chain $sink $k
    set inst [$block findInst $sink]
    if {[[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
      incr lockups
    } else {
      incr length
      set last $sink
    }
    set sinks {}
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend sinks {*}[scan_sinks [$output getNet]]
      }
    }
  }
  if {$ending ne ""} {
    verdict "chain $k from scan_in\[$k\] to $ending, $length flops" \
      [expr {$ending eq "scan_out\[$k\]" && $length > 0}]
  } else {
    verdict "chain $k from scan_in\[$k\] to scan_out\[$k\]" 0 [lindex $broken end]
  }
  if {$last in $first_stages} {
    verdict "chain $k ends on a flop other than a synchronizer's first stage" 0 $last
  }
}

set missing {}
foreach name $scan_cells {
  if {![dict exists $on_chain $name]} {
    lappend missing $name
  }
}
verdict "every flop on exactly one chain ([llength $scan_cells] scan, [llength $plain_flops] plain)" \
  [expr {[llength $scan_cells] && ![llength [concat $missing $twice $plain_flops]]}] \
  [expr {[llength [concat $missing $twice $plain_flops]] ? "[llength $missing] off a chain,\
 [llength $twice] reached twice, [llength $plain_flops] without scan,\
 first [lrange [concat $missing $twice $plain_flops] 0 2]" : ""}]
set found [llength $first_stages]
verdict "no chain ends on a synchronizer's first stage ($found found)" [expr {$found > 0}] \
  [expr {$found ? "" : "no synchronizer found by name"}]
puts "INFO  lockup latches on the chains: $lockups"

# Every scan input selector and gate test enable follows scan_en
set enabled {}
set term [$block findBTerm scan_en]
if {$term ne "NULL"} {
  set nets [list [$term getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
        dict set enabled [$inst getName] 1
      }
    }
  }
}
set loose {}
foreach name [concat $scan_cells $gates] {
  if {![dict exists $enabled $name]} {
    lappend loose $name
  }
}
verdict "scan_en reaches every scan flop and clock gate ([llength $gates] gates)" \
  [expr {$term ne "NULL" && ![llength $loose]}] \
  [expr {[llength $loose] ? "[llength $loose] not reached, first [lrange $loose 0 2]" : ""}]

puts "$passed passed, $failed failed, $unjudged not judged"
if {$failed} {
  exit 1
}
