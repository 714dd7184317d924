# ============================================================================
# clock_trim.tcl              Delay stages removed from late clock branches
# ============================================================================

# The tree script balances its branches on placement parasitics, and a
# branch whose delay stages legalization scattered routes later than its
# estimate (u_pixels.march_cycles, 0.83 ns late in orkney run 32). On the
# extracted routed top, every branch whose latest register arrives after
# the target loses the delay stages that give it the most delay, until it
# reaches the target. Sourced by eco.tcl ahead of the timing repair, which
# then repairs the hold paths that the earlier clock shortens.

set trim_block [ord::get_db_block]

# Skew and insertion limits of the specification, less 50 ps of margin
set trim_insertion 5.05
set trim_skew      0.65

proc trim_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc trim_is_gate {inst} {
  return [string match sg13g2_*lgcp_1 [[$inst getMaster] getName]]
}

# Register clock pins below a net, through buffers and clock gates
proc trim_registers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst   [$load getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[trim_is_gate $inst]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[$master isSequential]} {
        lappend found $load
      } elseif {[$inst findITerm X] ne "NULL"} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# Every register of the top, for the earliest arrival
set trim_early 1e9
foreach inst [$trim_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [trim_is_gate $inst]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL"} {
    set trim_early [expr {min($trim_early, [trim_arrival $clock])}]
  }
}
set trim_target [expr {min($trim_insertion, $trim_early + $trim_skew)}]
utl::info FLW 950 [format "clock trim: earliest top register %.3f ns, target %.3f ns" $trim_early $trim_target]

# Delay chains by branch name. The stem moves the four taps together and
# the leaf stages delay early registers, so both are kept.
set trim_chains [dict create]
foreach inst [$trim_block getInsts] {
  if {![regexp {^(.+)_delay_([0-9]+)_buf$} [$inst getName] -> branch index]} {
    continue
  }
  if {$branch eq "clock_stem" || [string match clock_leaf_* $branch]} {
    continue
  }
  dict lappend trim_chains $branch [list $index $inst]
}

set trim_removed 0
dict for {branch entries} $trim_chains {
  set stages [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 1}]
  set last      [lindex $stages end]
  set registers [trim_registers [[$last findITerm X] getNet]]
  if {![llength $registers]} {
    continue
  }
  set late [tcl::mathfunc::max {*}[lmap iterm $registers {trim_arrival $iterm}]]
  set excess [expr {$late - $trim_target}]
  if {$excess <= 0.0} {
    continue
  }

  # Each stage's share is the time from its input to the next one's
  set shares {}
  foreach stage $stages {
    set input [trim_arrival [$stage findITerm A]]
    set output $input
    foreach iterm [[[$stage findITerm X] getNet] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        set output [trim_arrival $iterm]
        break
      }
    }
    lappend shares [list [expr {$output - $input}] $stage]
  }
  set cut 0.0
  set chosen {}
  foreach entry [lsort -real -decreasing -index 0 $shares] {
    if {$cut >= $excess} {
      break
    }
    lassign $entry share stage
    set cut [expr {$cut + $share}]
    lappend chosen $stage
  }
  utl::info FLW 951 [format "clock trim: %-24s %4d registers, latest %.3f ns, %d of %d stages removed (%.3f ns)" \
    $branch [llength $registers] $late [llength $chosen] [llength $stages] $cut]

  foreach stage $chosen {
    set input  [[$stage findITerm A] getNet]
    set output [[$stage findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $stage} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
    incr trim_removed
  }
}
utl::info FLW 952 "clock trim: $trim_removed delay stages removed"
