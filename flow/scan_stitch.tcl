# ============================================================================
# scan_stitch.tcl             Scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count 4

# ------------------------------------------------------- first placement ----
# The pins are placed by the floorplan, so the flow skips its placement
# without pins and the cells have no location yet. A plain global placement
# gives the order of the chains; the timing-driven placement that follows
# starts again from the centre with the chains connected. The top places
# its cells first itself (place_seed.tcl) and stitches on that placement.
if {![info exists ::scan_stitch_placed]} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# ------------------------------------------------------------ scan cells ----
set cells {}
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend cells $inst
  } elseif {$master eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
if {![llength $cells]} {
  utl::error FLW 931 "scan_stitch.tcl: no scan flops to stitch"
}

# ---------------------------------------------------------- clock domains ----
# A flop belongs to the first clock of the SDC met on the way up its clock
# net, through the clock gates. Gates that synthesis added define no clock,
# so their flops stay in their master's domain.
set ::scan_clock_at {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set ::scan_clock_at [get_full_name $source] [get_name $clock]
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_domain {inst} {
  set clock_at $::scan_clock_at
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[dict exists $clock_at [$bterm getName]]} {
          return [dict get $clock_at [$bterm getName]]
        }
      }
      break
    }
    set gate [$driver getInst]
    set pin "[$gate getName]/[[$driver getMTerm] getName]"
    if {[dict exists $clock_at $pin]} {
      return [dict get $clock_at $pin]
    }
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
      break
    }
    set net [[$gate findITerm CLK] getNet]
  }
  utl::error FLW 932 "scan_stitch.tcl: no clock of the SDC reaches [$inst getName]"
}

# -------------------------------------------------------- synchronizers ----
# sync_2ff names its stages first_q and q. A first stage is put just ahead
# of its second stage, so that it feeds that flop alone and never ends a
# chain.
set second_stage {}
foreach inst $cells {
  if {[regexp {^(.*)\.q\$} [$inst getName] -> prefix]} {
    dict set second_stage $prefix $inst
  }
}
set first_stage {}
foreach inst $cells {
  if {[regexp {^(.*)\.first_q\$} [$inst getName] -> prefix] && [dict exists $second_stage $prefix]} {
    dict set first_stage [dict get $second_stage $prefix] $inst
  }
}
set first_stages [dict values $first_stage]

# ---------------------------------------------------------------- order ----
# A serpentine over bands that run across the short side of the outline,
# so that on the top's long strip a chain crosses the partitions' row once.
# Bands are as wide as the mean spacing of the flops times the square root
# of two, which keeps both the runs along a band and the steps between
# bands short.
set core     [$block getCoreArea]
set band     [expr {int(sqrt(2.0 * [$core dx] * [$core dy] / [llength $cells]))}]
set vertical [expr {[$core dx] > [$core dy]}]

proc serpentine {insts band vertical} {
  set bands {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    if {$vertical} {
      dict lappend bands [expr {$x / $band}] [list $y $inst]
    } else {
      dict lappend bands [expr {$y / $band}] [list $x $inst]
    }
  }
  set order {}
  set forward 1
  foreach index [lsort -integer [dict keys $bands]] {
    set members [lsort -integer -index 0 [dict get $bands $index]]
    if {!$forward} {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend order [lindex $member 1]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

# The top's clk_lite flops come first, in reverse, so that they end where
# the clk flops begin, at the first band's low end. A chain then changes
# clock once, through a lockup latch over a short wire. Chains of their own
# for the 300 or so clk_lite flops would leave the four chains unequal by
# the size of the register block.
set domains {}
foreach inst $cells {
  if {$inst ni $first_stages} {
    dict lappend domains [clock_domain $inst] $inst
  }
}
set order {}
set others [lsearch -all -inline -not -exact [lsort [dict keys $domains]] clk]
foreach domain [concat $others clk] {
  set members [serpentine [dict get $domains $domain] $band $vertical]
  if {$domain ne "clk"} {
    set members [lreverse $members]
  }
  foreach inst $members {
    if {[dict exists $first_stage $inst]} {
      lappend order [dict get $first_stage $inst]
    }
    lappend order $inst
  }
}

# ---------------------------------------------------------------- split ----
# Equal lengths, with a chain extended by one where it would otherwise end
# on a synchronizer's first stage
set chains {}
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
  set end [expr {($k + 1) * [llength $order] / $chain_count - 1}]
  if {$k < $chain_count - 1 && [lindex $order $end] in $first_stages} {
    incr end
  }
  lappend chains [lrange $order $start $end]
  set start [expr {$end + 1}]
}

# ------------------------------------------------------- reset at the end ----
# A chain ends on a flop with an asynchronous reset, so that scan_out is
# known from reset on; a flop without one holds an unknown value until it
# is first clocked. Where a chain's last flop has none, the nearest flop of
# the same clock that has one is moved there from wherever it stood, since
# a chain across the top's record queue can hold no reset flop at all.
proc has_reset {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set driver [driver_of [$iterm getNet]]
  if {$driver eq ""} {
    return 1
  }
  return [expr {![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

set tails {}
foreach chain $chains {
  lappend tails [lindex $chain end]
}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set tail  [lindex $chain end]
  if {[has_reset $tail]} {
    continue
  }
  lassign [$tail getLocation] tail_x tail_y
  set domain [clock_domain $tail]
  set candidates {}
  foreach inst $cells {
    if {$inst in $first_stages || $inst in $tails || ![has_reset $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend candidates [list [expr {abs($x - $tail_x) + abs($y - $tail_y)}] $inst]
  }
  set chosen ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    if {[clock_domain [lindex $candidate 1]] eq $domain} {
      set chosen [lindex $candidate 1]
      break
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 935 "scan_stitch.tcl: no flop with a reset can end chain $k"
  }
  for {set j 0} {$j < $chain_count} {incr j} {
    set index [lsearch -exact [lindex $chains $j] $chosen]
    if {$index >= 0} {
      lset chains $j [lreplace [lindex $chains $j] $index $index]
    }
  }
  lset chains $k [concat [lindex $chains $k] [list $chosen]]
  lset tails $k $chosen
}

# ----------------------------------------------------------------- nets ----
set ::scan_net_index 0
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_net_[incr ::scan_net_index]"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 933 "scan_stitch.tcl: port $name is missing or unconnected"
  }
  return [$bterm getNet]
}

# A tie cell left with nothing to drive is removed with its net
proc drop_if_unused {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set ties {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend ties [$iterm getInst]
  }
  foreach tie $ties {
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      return
    }
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    drop_if_unused $old
  }
  $iterm connect $net
}

# --------------------------------------------------------------- stitch ----
# A lockup latch passes the launching flop's value only while that flop's
# clock is low, which gives the capturing clock half a cycle of hold margin
# against skew. It adds no shift cycle.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master   [$db findMaster sg13g2_tiehi]
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing "# chain position instance master scan_input scan_output clock"
puts $listing "# instance names as in the database, brackets escaped with a backslash"
set latches 0
for {set k 0} {$k < $chain_count} {incr k} {
  set previous_net    [port_net "scan_in\[$k\]"]
  set previous_domain ""
  set previous_clock  ""
  set position 0
  foreach inst [lindex $chains $k] {
    set domain [clock_domain $inst]
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      incr latches
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$k"]
      set tie   [odb::dbInst_create $block $tie_master "scan_lockup_tie_$k"]
      set tie_net [odb::dbNet_create $block "scan_lockup_high_$k"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect $previous_clock
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block "scan_lockup_q_$k"]
      [$latch findITerm Q] connect $previous_net
      lassign [$inst getLocation] x y
      foreach new [list $latch $tie] {
        $new setLocation $x $y
        $new setPlacementStatus PLACED
      }
      puts $listing "$k $position scan_lockup_$k sg13g2_dllrq_1 D Q $previous_domain"
      incr position
    }
    reconnect [$inst findITerm SCD] $previous_net
    set previous_net    [output_net $inst Q]
    set previous_domain $domain
    set previous_clock  [[$inst findITerm CLK] getNet]
    puts $listing "$k $position [$inst getName] [[$inst getMaster] getName] SCD Q $domain"
    incr position
  }

  # The RTL ties the port low; the chain's last flop takes it over
  set port [$block findBTerm "scan_out\[$k\]"]
  set old [$port getNet]
  $port disconnect
  if {$old ne "NULL"} {
    drop_if_unused $old
  }
  $port connect $previous_net
}
close $listing

# ---------------------------------------------------------- scan enable ----
# Synthesis ties the gates' test enable low; every scan input and gate
# test enable now follows scan_en
set scan_en [port_net scan_en]
foreach inst [concat $cells $gates] {
  reconnect [$inst findITerm SCE] $scan_en
}

set lengths [lmap chain $chains {llength $chain}]
utl::info FLW 934 "scan_stitch.tcl: [llength $cells] flops on $chain_count chains of [join $lengths {, }],\
 $latches lockup latches, [llength $gates] clock gates on scan_en"
