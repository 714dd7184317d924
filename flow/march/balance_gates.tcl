# ============================================================================
# balance_gates.tcl           Gated branches delayed to one arrival
# ============================================================================

# Sourced by post_cts.tcl in the partition, after the tree is built and
# before timing repair. The tree builder balances each gated net on its
# own, so the registers behind the clock gates arrived from 2.63 to 3.18 ns
# at the slow corner (routed march run 7), most of the 0.7 ns that the
# clock skew across both levels may take. Each gate's registers form a
# group; a group whose mean arrival lies ahead of the latest group's gets
# delay stages at its gate's clock pin, so that the whole gated branch
# moves later. Registers on no gate are one group too, delayed at the
# leaf buffers that drive them. The stages are sized in three rounds of
# timing: one stage each, the rest from what the first one gave, then one
# more where a group still lies more than half a stage short.

set block   [ord::get_db_block]
set stage_master [[ord::get_db] findMaster sg13g2_buf_2]
if {$stage_master eq "NULL"} {
  utl::error FLW 950 "balance_gates.tcl: no sg13g2_buf_2 in the libraries"
}

proc is_gate {inst} {
  return [string match sg13g2_*lgcp_1 [[$inst getMaster] getName]]
}

# The clock pin of a register or gate, by its name in the kit
proc clock_iterm {inst} {
  foreach name {CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Registers below a net, through clock buffers, and the gates met on the
# way, which head groups of their own
proc collect {net registers_var gates_var} {
  upvar $registers_var registers $gates_var gates
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    } elseif {[is_gate $inst]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend gates $inst
      }
    } elseif {[$master isSequential]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    } else {
      set out [$inst findITerm X]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        collect [$out getNet] registers gates
      }
    }
  }
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc mean_arrival {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [get_property [sta_pin $iterm] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    return ""
  }
  return [expr {$sum / $count}]
}

# ---------------------------------------------------------------- groups ----
# A group is a list {name pins registers}: the clock pins that its stages
# go ahead of, and its registers. A gate's group has the gate's clock pin;
# the free group has the input of every leaf buffer that drives a free
# register, where the leaf drives registers alone.
set groups {}
set port_net [[$block findBTerm clk] getNet]
set free {}
set gate_list {}
collect $port_net free gate_list
set seen {}
while {[llength $gate_list]} {
  set gate [lindex $gate_list 0]
  set gate_list [lrange $gate_list 1 end]
  if {[$gate getName] in $seen} {
    continue
  }
  lappend seen [$gate getName]
  set registers {}
  set inner {}
  set out [$gate findITerm GCLK]
  if {[$out getNet] ne "NULL"} {
    collect [$out getNet] registers inner
  }
  lappend gate_list {*}$inner
  if {[llength $registers]} {
    lappend groups [list [$gate getName] [list [$gate findITerm CLK]] $registers]
  }
}

set leaf_pins {}
set free_kept {}
foreach register $free {
  set driver [[$register getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set leaf [$driver getInst]
  set only_registers 1
  foreach load [[$register getNet] getITerms] {
    if {$load ne $driver && ![[[$load getInst] getMaster] isSequential]} {
      set only_registers 0
    }
  }
  if {$only_registers && ![is_gate $leaf]} {
    set pin [$leaf findITerm A]
    if {$pin ne "NULL" && $pin ni $leaf_pins} {
      lappend leaf_pins $pin
    }
    lappend free_kept $register
  }
}
if {[llength $free_kept]} {
  lappend groups [list free $leaf_pins $free_kept]
}
utl::info FLW 951 [format "balance_gates.tcl: %d gated groups, %d free registers behind %d leaf buffers" \
  [expr {[llength $groups] - ([llength $free_kept] ? 1 : 0)}] [llength $free_kept] [llength $leaf_pins]]

# ----------------------------------------------------------------- stages ----
set ::stage_count 0
proc add_stage {block master pin} {
  set net  [$pin getNet]
  set name clock_balance_[incr ::stage_count]
  set inst [odb::dbInst_create $block $master $name]
  set out  [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  lassign [[$pin getInst] getLocation] x y
  $inst setOrient [[$pin getInst] getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $pin disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  $pin connect $out
}

proc measure_all {groups} {
  estimate_parasitics -placement
  set means {}
  foreach group $groups {
    lappend means [mean_arrival [lindex $group 2]]
  }
  return $means
}

set_propagated_clock [all_clocks]
set means  [measure_all $groups]
set valid  [lsearch -all -inline -not -exact $means ""]
if {![llength $valid]} {
  utl::error FLW 952 "balance_gates.tcl: no register arrival could be read"
}
set target [tcl::mathfunc::max {*}$valid]
set before_early [tcl::mathfunc::min {*}$valid]

# Round 1: one stage ahead of every group that lies more than 40 ps short
set step_guess 0.09
set starts {}
foreach group $groups mean $means {
  if {$mean ne "" && $target - $mean > 0.04} {
    foreach pin [lindex $group 1] {
      add_stage $block $stage_master $pin
    }
    lappend starts [list $group $mean 1]
  }
}
# Round 2: the rest, from what one stage gave each group
set moved [measure_all [lmap entry $starts {lindex $entry 0}]]
set next {}
foreach entry $starts now $moved {
  lassign $entry group start count
  set step [expr {$now ne "" ? max($now - $start, 0.02) : $step_guess}]
  set more [expr {int(round(($target - $now) / $step))}]
  for {set i 0} {$i < $more} {incr i} {
    foreach pin [lindex $group 1] {
      add_stage $block $stage_master $pin
    }
  }
  lappend next [list $group $step]
}
# Round 3: one more where a group still lies over half a stage short
set final [measure_all [lmap entry $next {lindex $entry 0}]]
set added_last 0
foreach entry $next now $final {
  lassign $entry group step
  if {$now ne "" && $target - $now > $step / 2} {
    foreach pin [lindex $group 1] {
      add_stage $block $stage_master $pin
    }
    incr added_last
  }
}
set after [lsearch -all -inline -not -exact [measure_all $groups] ""]
utl::info FLW 953 [format "balance_gates.tcl: group means %.3f to %.3f ns before, %.3f to %.3f ns after, %d stages (%d in the last round)" \
  $before_early $target [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] $::stage_count $added_last]
