# ============================================================================
# eco_fix.tcl                 Top clock-gate clones and slew, before finish
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Buffers left driving nothing, back to their first real driver
proc drop_dead_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# ------------------------------------------------------- clock gates ----
# The resizer's gate cloning in the tree stage copied a clock gate without
# its clock pin in orkney run 51 (clone_1__24765_, which clocked chain 0's
# scan lockup latch, so the latch had no clock and two endpoints had no
# constraint). Each such clone's loads go back to the original gate's
# output, and the clone goes, with the buffers that fed it alone.
set moved {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] ne "NULL"} {
    continue
  }
  if {![regexp {^clone_[0-9]+_(.+)$} [$inst getName] -> original_name]} {
    utl::error FLW 971 "eco_fix.tcl: clock gate [$inst getName] has no clock and is no clone"
  }
  set original [$block findInst $original_name]
  if {$original eq "NULL"} {
    utl::error FLW 972 "eco_fix.tcl: [$inst getName] has no original $original_name"
  }
  set clone  [$inst getName]
  set from   [[$inst findITerm GCLK] getNet]
  set to     [[$original findITerm GCLK] getNet]
  set inputs [list [[$inst findITerm GATE] getNet] [[$inst findITerm SCE] getNet]]
  foreach iterm [$from getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $to
      lappend moved $iterm
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $from
  foreach net $inputs {
    drop_dead_buffers $net
  }
  utl::info FLW 973 "eco_fix.tcl: clone $clone removed, loads back on [$to getName]"
}

# A load moved back can lie far from its gate, since the clone had been
# placed beside it. Clock buffers are laid along the straight line from
# the gate to each such load, one at least every 400 um.
set spacing 400.0
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set count 0
foreach iterm $moved {
  set net    [$iterm getNet]
  set gate   [[driver_iterm $net] getInst]
  lassign [$gate getLocation] x0 y0
  lassign [[$iterm getInst] getLocation] x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set stages [expr {int(ceil($length / $spacing)) - 1}]
  if {$stages < 1} {
    continue
  }
  set upstream $net
  for {set k 1} {$k <= $stages} {incr k} {
    set buffer [odb::dbInst_create $block $clock_buffer "eco_fix_clock_$count"]
    set output [odb::dbNet_create $block "eco_fix_clock_net_$count"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {round($x0 + ($x1 - $x0) * $k / double($stages + 1))}] \
                        [expr {round($y0 + ($y1 - $y0) * $k / double($stages + 1))}]
    $buffer setPlacementStatus PLACED
    lappend eco_free [$buffer getName]
    set upstream $output
    incr count
  }
  $iterm disconnect
  $iterm connect $upstream
}
utl::info FLW 974 "eco_fix.tcl: $count clock buffers on moved loads"

# ------------------------------------------------------------- slew ----
# Sign-off scales wire capacitance by 1.12 at the slow corner, and in
# orkney run 51 it read 1.111 ns at wire17359/A, a repeater 3.2 mm from
# the last, where this session reads under 1 ns. Nets are repaired here
# to 12% under the slew and capacitance limits.
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/$::eco_name.spef
repair_design -slew_margin 12 -cap_margin 12

source $::env(FLOW_DIR)/orkney/tie_cells.tcl
