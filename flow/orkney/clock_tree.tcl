# ============================================================================
# clock_tree.tcl              H-tree from the clock pin to the partitions
# ============================================================================

# Sourced as PRE_CTS_TCL. The trunk and the side branches are placed here
# from the placed floorplan, and clock_tree_synthesis then builds only
# below the branch heads that CTS_ARGS names.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster sg13g2_buf_16]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ------------------------------------------------------------- landmarks ----
set port       [$block findBTerm clk]
set source_net [$port getNet]
set port_box   [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set port_x     [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "march"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
if {[llength $partitions] != 4} {
  utl::error FLW 921 "clock_tree.tcl: expected 4 march partitions, found [llength $partitions]"
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]

# Tap points lie under each partition's clk pin, at the middle of its
# south edge
set tap_x {}
foreach inst $partitions {
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $source_net} {
    utl::error FLW 922 "clock_tree.tcl: [$inst getName]/clk is not on the clk net"
  }
  set box [$pin getBBox]
  lappend tap_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

set core        [$block getCoreArea]
set band_bottom [microns [$core yMin]]
set band_top    [microns [[[lindex $partitions 0] getBBox] yMin]]
set ::clock_band_top $band_top
if {$band_top - $band_bottom < 44.0} {
  utl::error FLW 923 "clock_tree.tcl: south band is [expr {$band_top - $band_bottom}] um tall"
}

# ------------------------------------------------------------- positions ----
# Level-1 ends are midway between the pins of each pair, which puts them
# under the channels, and the centre is midway between those, under the
# channel between u_march1 and u_march2. Every branch of a level is then
# exactly as long as its twin.
set west_end  [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}]
set east_end  [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}]
set centre_x  [expr {($west_end + $east_end) / 2}]
set level1    [expr {$centre_x - $west_end}]
set level2    [expr {$west_end - [lindex $tap_x 0]}]

# Repeaters split each branch into equal segments of at most 500 um
set segment_limit  500.0
set level1_repeats [expr {int(ceil($level1 / $segment_limit))}]
set level2_repeats [expr {int(ceil($level2 / $segment_limit))}]

# Level 2 runs in the band's top row, under the partitions' clk pins, and
# level 1 a few rows lower, since the inner level-2 branches retrace it.
# The root stands in the bottom row, beside the port.
proc row_at {block x y} {
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box yMin]] <= $y && [microns [$box xMin]] <= $x && $x < [microns [$box xMax]]
        && ($best eq "" || [$box yMin] > [[$best getBBox] yMin])} {
      set best $row
    }
  }
  if {$best ne ""} {
    return $best
  }

  # Under a macro (the staging SRAMs stand in the band's west end) the
  # nearest row takes the buffer
  set distance ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {max(0.0, max([microns [$box xMin]] - $x, $x - [microns [$box xMax]]))}]
    set dy [expr {max(0.0, max([microns [$box yMin]] - $y, $y - [microns [$box yMax]]))}]
    if {$distance eq "" || $dx + $dy < $distance} {
      set best $row
      set distance [expr {$dx + $dy}]
    }
  }
  if {$best eq ""} {
    utl::error FLW 920 "clock_tree.tcl: no row at ($x, $y)"
  }
  return $best
}
set level2_y [expr {$band_top - 4.0}]
set level1_y [expr {$band_top - 16.0}]
set root_y   [expr {$band_bottom + 0.1}]

# Buffers stand on the site grid, centred on their point. Those in the
# band are fixed where they stand, and those among the top's logic are
# legalized with it. The buffers of a clock gate stand on one point, so
# they are always left to legalization, wherever the gate lies.
proc place_buffer {block master name x y {movable 0}} {
  set dbu   [$block getDbUnitsPerMicron]
  set row   [row_at $block $x $y]
  set site  [[$row getSite] getWidth]
  set box   [$row getBBox]
  set left  [expr {round($x * $dbu) - [$master getWidth] / 2}]
  set left  [expr {max([$box xMin], min($left, [$box xMax] - [$master getWidth]))}]
  set left  [expr {[$box xMin] + round(double($left - [$box xMin]) / $site) * $site}]
  set inst  [odb::dbInst_create $block $master $name]
  $inst setOrient    [$row getOrient]
  $inst setLocation  $left [$box yMin]
  $inst setPlacementStatus [expr {$y < $::clock_band_top && !$movable ? "FIRM" : "PLACED"}]
  return $inst
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc drive {inst net} {
  [$inst findITerm X] connect $net
}

proc receive {inst net} {
  [$inst findITerm A] connect $net
}

# ----------------------------------------------------------- chain flops ----
# Sinks of clk, before the tree is built
set sinks [dict create]
foreach iterm [$source_net getITerms] {
  dict set sinks [[$iterm getInst] getName] $iterm
}

# Registers that launch into or capture from a partition are found from
# its chain pins, through any buffers that placement added and at most one
# gate of other logic
proc chain_flops {net direction sinks depth} {
  set found {}
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set io   [[$iterm getMTerm] getIoType]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {($direction eq "back" && $io ne "OUTPUT") || ($direction eq "forward" && $io ne "INPUT")} {
      continue
    }
    if {[dict exists $sinks [$inst getName]]} {
      lappend found [$inst getName]
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getIoType] eq "INPUT" && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
        lappend inputs $pin
      }
    }
    set buffer_like [expr {[llength $inputs] == 1}]
    if {!$buffer_like && $depth == 0} {
      continue
    }
    set next_depth [expr {$buffer_like ? $depth : $depth - 1}]
    if {$direction eq "back"} {
      foreach pin $inputs {
        lappend found {*}[chain_flops [$pin getNet] back $sinks $next_depth]
      }
    } else {
      foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
          lappend found {*}[chain_flops [$pin getNet] forward $sinks $next_depth]
        }
      }
    }
  }
  return $found
}

proc facing_flops {inst sinks} {
  set found {}
  foreach pin [$inst getITerms] {
    set name [[$pin getMTerm] getName]
    if {![regexp {^(rf|px)_(in|out)_} $name]} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    # A hop to the next partition has no top register on it
    set top_side 0
    foreach other [$net getITerms] {
      if {![[[$other getInst] getMaster] isBlock]} {
        set top_side 1
      }
    }
    if {!$top_side} {
      continue
    }
    set direction [expr {[[$pin getMTerm] getIoType] eq "INPUT" ? "back" : "forward"}]
    lappend found {*}[chain_flops $net $direction $sinks 1]
  }
  return [lsort -unique $found]
}

set west_flops [facing_flops [lindex $partitions 0] $sinks]
set east_flops [facing_flops [lindex $partitions 3] $sinks]
if {![llength $west_flops] || ![llength $east_flops]} {
  utl::error FLW 924 "clock_tree.tcl: no chain registers found facing the end partitions"
}

# ------------------------------------------------------------------ root ----
# Every sink leaves clk, which then feeds the root buffer alone
foreach iterm [$source_net getITerms] {
  $iterm disconnect
}
set root     [place_buffer $block $buffer clock_root $port_x $root_y]
set root_net [new_net $block clock_root]
receive $root $source_net
drive   $root $root_net

# ------------------------------------------------------------------ stem ----
set centre     [place_buffer $block $buffer clock_centre $centre_x $level1_y]
set centre_net [new_net $block clock_centre]
receive $centre $root_net
drive   $centre $centre_net

# -------------------------------------------------------------- branches ----
# A branch is a chain of equal segments from its start to its end point,
# with a matched buffer at the end of each segment
proc branch {block master name from_net x0 y0 x1 y1 repeats} {
  set net $from_net
  for {set i 1} {$i <= $repeats} {incr i} {
    set x    [expr {$x0 + ($x1 - $x0) * $i / $repeats}]
    set y    [expr {$y0 + ($y1 - $y0) * $i / $repeats}]
    set inst [place_buffer $block $master ${name}_$i $x $y]
    receive $inst $net
    set net  [new_net $block ${name}_$i]
    drive $inst $net
  }
  return $net
}

set west_net [branch $block $buffer clock_west $centre_net $centre_x $level1_y $west_end $level1_y $level1_repeats]
set east_net [branch $block $buffer clock_east $centre_net $centre_x $level1_y $east_end $level1_y $level1_repeats]

set tap_nets {}
foreach index {0 1 2 3} from [list $west_net $west_net $east_net $east_net] \
        start [list $west_end $west_end $east_end $east_end] {
  set last [branch $block $buffer clock_tap${index}_branch $from \
              $start $level2_y [lindex $tap_x $index] $level2_y $level2_repeats]
  $last rename clock_tap$index
  lappend tap_nets $last
}

# The trunk's nets route at twice the width and spacing. At the default
# rule, every segment of the east half ran 8 to 33 ps slower than its
# west twin at the slow corner, on the same layer (Metal3) and within 4%
# of its length, from its neighbours' coupling, and the taps spread by
# 149 ps against the limit of 100 (orkney run 31).
create_ndr -name clock_trunk -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
set trunk_nets 0
foreach net [$block getNets] {
  if {[regexp {^clock_(root|centre|west_[0-9]+|east_[0-9]+|tap[0-3]_branch_[0-9]+|tap[0-3])$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
utl::info FLW 946 "clock_tree.tcl: $trunk_nets trunk nets at twice the width and spacing"

# ------------------------------------------------------------------ taps ----
foreach index {0 1 2 3} inst $partitions {
  [$inst findITerm clk] connect [lindex $tap_nets $index]
  dict unset sinks [$inst getName]
}

# ---------------------------------------------------------- side branches ----
# A side branch starts with a buffer beside its start, so that a tap
# with a branch on it carries one more buffer input and no more wire. It
# runs along the band, rises to the middle of its registers and ends in a
# head, below which the tree builder works. The middle counts only the
# registers inside the given span, so that a few placed far away do not
# pull the head out of its region.
set branches [dict create]
set macro_pins {}
proc side_branch {block master name from_net start_x band_y iterms span} {
  set dbu   [$block getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    if {$x >= [lindex $span 0] * $dbu && $x <= [lindex $span 1] * $dbu} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 936 "clock_tree.tcl: no registers of $name inside its region"
  }
  set middle_x [expr {$sum_x / $count / $dbu}]
  set middle_y [expr {$sum_y / $count / $dbu}]
  set along    [expr {int(ceil(abs($middle_x - $start_x) / $::clock_segment_limit))}]
  set up       [expr {int(ceil(($middle_y - $band_y) / $::clock_segment_limit))}]
  set first [place_buffer $block $master ${name}_start $start_x $band_y]
  set net   [new_net $block ${name}_start]
  receive $first $from_net
  drive   $first $net
  set net [branch $block $master ${name}_run  $net $start_x $band_y $middle_x $band_y [expr {$along - 1}]]
  set net [branch $block $master ${name}_rise $net $middle_x $band_y $middle_x $middle_y [expr {$up - 1}]]
  set head [place_buffer $block $master $name $middle_x $middle_y]
  set out  [new_net $block $name]
  receive $head $net
  drive   $head $out
  foreach iterm $iterms {
    $iterm connect $out
  }
  return [expr {[llength $iterms] - $count}]
}
set ::clock_segment_limit $segment_limit

# Staging SRAMs join the top's tree after it is built, on a leaf net
# beside them. On a branch net the tree builder gives macros a tree of
# their own, which clocks them well ahead of the registers.
foreach {name iterm} $sinks {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
    dict unset sinks $name
  }
}

# Chain registers hang on the level-2 branch of the partition they face
set west_region [list [microns [$core xMin]] [microns [[[lindex $partitions 0] getBBox] xMin]]]
set east_region [list [microns [[[lindex $partitions 3] getBBox] xMax]] [microns [$core xMax]]]
set chain_y     [expr {$band_top - 28.0}]
foreach name {clock_chain_west clock_chain_east} flops [list $west_flops $east_flops] \
        tap {0 3} region [list $west_region $east_region] {
  set iterms [lmap flop $flops {dict get $sinks $flop}]
  set far [side_branch $block $buffer $name [lindex $tap_nets $tap] \
             [lindex $tap_x $tap] $chain_y $iterms $region]
  dict set branches $name $iterms
  foreach flop $flops {
    dict unset sinks $flop
  }
  utl::info FLW 934 "$name: [llength $iterms] registers, $far outside the region"
}

# The top's own registers hang on a branch from the root for each side.
# Registers that placement left outside both regions hang on a branch of
# their own, since on a side branch they stretch its whole tree.
set side_sinks [dict create west {} east {} far {}]
set gates      {}
dict for {name iterm} $sinks {
  set inst [$iterm getInst]
  set x    [microns [lindex [$inst getLocation] 0]]
  set side [expr {$x < $centre_x ? "west" : "east"}]
  if {$x > [lindex $west_region 1] && $x < [lindex $east_region 0]} {
    set side far
  }
  # Clock gates are known by their master: the gates that synthesis adds
  # drive nets that the database does not mark as clocks
  set gated_net ""
  set is_gate [string match sg13g2_*lgcp_1 [[$inst getMaster] getName]]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {[[$pin getMTerm] getIoType] eq "OUTPUT" && $net ne "NULL" && ($is_gate || [$net getSigType] eq "CLOCK")} {
      set gated_net $net
    }
  }
  if {$gated_net eq ""} {
    dict lappend side_sinks $side $iterm
  } else {
    lappend gates [list $side $iterm $gated_net]
  }
}

set top_y [expr {$band_top - 40.0}]
foreach side {west east} region [list $west_region $east_region] {
  set iterms [dict get $side_sinks $side]
  set start_x [expr {$port_x + ($side eq "west" ? -8.0 : 8.0)}]
  side_branch $block $buffer clock_top_$side $root_net $start_x $top_y $iterms $region
  dict set branches clock_top_$side $iterms
  utl::info FLW 934 "clock_top_$side: [llength $iterms] registers"
}

set far_sinks [dict get $side_sinks far]
if {[llength $far_sinks]} {
  set far_head [place_buffer $block $buffer clock_top_far [expr {$port_x + 24.0}] $root_y]
  set far_net  [new_net $block clock_top_far]
  receive $far_head $root_net
  drive   $far_head $far_net
  foreach iterm $far_sinks {
    $iterm connect $far_net
  }
  dict set branches clock_top_far $far_sinks
  utl::warn FLW 937 "clock_top_far: [llength $far_sinks] registers placed outside the top's regions"
}

# A gate whose registers lie at both ends of the strip is split: a copy
# beside the far registers takes them over, on the same enable and test
# enable, so that no gated clock crosses the strip after its gate.
set west_edge [lindex $west_region 1]
set east_edge [lindex $east_region 0]
set split_gates {}
foreach entry $gates {
  lassign $entry side iterm gated_net
  set gate [$iterm getInst]
  set groups [dict create west {} east {}]
  foreach pin [$gated_net getITerms] {
    set load [$pin getInst]
    if {$load eq $gate || ![[$load getMaster] isSequential]} {
      continue
    }
    set load_x [microns [lindex [$load getLocation] 0]]
    if {$load_x < $west_edge} {
      dict lappend groups west $pin
    } elseif {$load_x > $east_edge} {
      dict lappend groups east $pin
    }
  }
  if {![llength [dict get $groups west]] || ![llength [dict get $groups east]]} {
    continue
  }
  set gate_x [microns [lindex [$gate getLocation] 0]]
  set far    [expr {$gate_x < ($west_edge + $east_edge) / 2 ? "east" : "west"}]
  set copy   [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$far"]
  # Its clock pin is joined below, like every gate's
  foreach pin_name {GATE SCE} {
    [$copy findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
  }
  set copy_net [new_net $block "[$gate getName]_${far}_gclk"]
  [$copy findITerm GCLK] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach pin [dict get $groups $far] {
    $pin connect $copy_net
    lassign [[$pin getInst] getLocation] load_x load_y
    incr sum_x $load_x
    incr sum_y $load_y
  }
  set count [llength [dict get $groups $far]]
  $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $copy setPlacementStatus PLACED
  lappend split_gates [list $far [$copy findITerm CLK] $copy_net]
  utl::info FLW 941 "clock_tree.tcl: gate [$gate getName] split, $count registers to its copy in the $far region"
}
lappend gates {*}$split_gates

# The clock gates of each region hang on a branch of their own from the
# root, below which the tree builder builds a tree to their clock pins, so
# that their registers are not a whole tree later than the rest of the
# top. Hung on the nearest buffer of the registers' branch, as before, up
# to 60 gates loaded one trunk buffer and their branches arrived up to
# 1.5 ns after the target (run 25). A gate that placement left outside
# both regions still hangs on the root through a buffer beside it.
# Where the gated clock also feeds other
# logic (the forwarded clock's port buffer), its weak output drives one
# buffer beside it, which feeds that logic and the head of the gated
# registers; otherwise it drives the head alone. The tree builder takes a
# net with a port buffer on it as already buffered, so the registers need
# that head of their own.
set drive_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set head_buffer  [[ord::get_db] findMaster sg13g2_buf_4]
set gate_index   0
set gate_pins    [dict create west {} east {}]
foreach entry $gates {
  lassign $entry side iterm gated_net
  set gate [$iterm getInst]
  lassign [$gate getLocation] x y

  # A gate that placement left far from its registers (its enable logic
  # can lie in the other region) moves to them, so that its branch does
  # not cross the strip after the gate.
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach pin [$gated_net getITerms] {
    set load [$pin getInst]
    if {$load ne $gate && [[$load getMaster] isSequential]} {
      lassign [$load getLocation] load_x load_y
      incr sum_x $load_x
      incr sum_y $load_y
      incr loads
    }
  }
  if {$loads} {
    set centre_loads_x [expr {$sum_x / $loads}]
    set centre_loads_y [expr {$sum_y / $loads}]
    if {abs($centre_loads_x - $x) + abs($centre_loads_y - $y) > 400000} {
      utl::info FLW 940 [format "clock_tree.tcl: gate %s moved %.0f um to its %d registers" [$gate getName] \
        [expr {(abs($centre_loads_x - $x) + abs($centre_loads_y - $y)) / 1000.0}] $loads]
      set x $centre_loads_x
      set y $centre_loads_y
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
    }
  }
  # The gate's region, where it now stands
  set gate_x [microns $x]
  set side   [expr {$gate_x < $west_edge ? "west" : ($gate_x > $east_edge ? "east" : "far")}]
  set name  [expr {$gate_index ? "clock_gated_$gate_index" : "clock_gated"}]
  if {$side in {west east}} {
    dict lappend gate_pins $side $iterm
  } else {
    set feed  [place_buffer $block $buffer ${name}_feed [microns $x] [microns $y] 1]
    set feed_net [new_net $block ${name}_feed]
    receive $feed $root_net
    drive   $feed $feed_net
    $iterm connect $feed_net
  }

  # The drive buffer is needed only where the gated clock also feeds other
  # logic; a gate with registers alone drives the head itself, one stage
  # earlier
  set others 0
  foreach pin [$gated_net getITerms] {
    set load [$pin getInst]
    if {$load ne $gate && [[$pin getMTerm] getIoType] eq "INPUT" && ![[$load getMaster] isSequential]} {
      incr others
    }
  }
  set head  [place_buffer $block $head_buffer $name [microns $x] [microns $y] 1]
  set out   [new_net $block $name]
  if {$others} {
    set drive [place_buffer $block $drive_buffer ${name}_drive [microns $x] [microns $y] 1]
    set drive_net [new_net $block ${name}_drive]
  } else {
    set drive_net $gated_net
  }
  foreach pin [$gated_net getITerms] {
    set load [$pin getInst]
    if {$load eq $gate || [[$pin getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    if {[[$load getMaster] isSequential]} {
      $pin connect $out
      dict lappend branches $name $pin
    } else {
      $pin connect $drive_net
    }
  }
  if {$others} {
    receive $drive $gated_net
    drive   $drive $drive_net
  }
  receive $head  $drive_net
  drive   $head  $out
  incr gate_index
}

set gates_y   [expr {$band_top - 52.0}]
set gate_nets {}
foreach side {west east} region [list $west_region $east_region] {
  set iterms [dict get $gate_pins $side]
  if {![llength $iterms]} {
    continue
  }
  set start_x [expr {$port_x + ($side eq "west" ? -16.0 : 16.0)}]
  side_branch $block $buffer clock_gates_$side $root_net $start_x $gates_y $iterms $region
  lappend gate_nets clock_gates_$side
  utl::info FLW 934 "clock_gates_$side: [llength $iterms] clock gates"
}

# --------------------------------------------------------------- checks ----
# Every branch head must be named in CTS_ARGS. A listed branch that this
# floorplan does not need (the far branch) is left out of the call.
if {![regexp -- {-clk_nets\s+\{([^\}]*)\}} $::env(CTS_ARGS) -> listed]} {
  utl::error FLW 925 "clock_tree.tcl: CTS_ARGS has no -clk_nets list"
}
# The branches behind clock gates, one for each gate, are added here
foreach name [dict keys $branches] {
  if {$name ni $listed && ![string match clock_gated_* $name]} {
    utl::error FLW 926 "clock_tree.tcl: CTS_ARGS does not name the branch $name"
  }
}
set present {}
foreach name $listed {
  if {[$block findNet $name] ne "NULL"} {
    lappend present $name
  }
}
foreach name [dict keys $branches] {
  if {$name ni $present} {
    lappend present $name
  }
}

# The gates' branches are built by the tree builder too
lappend present {*}$gate_nets

# Gates behind the register clock's gate get a tree on their own output
set handled [lmap entry $gates {[[lindex $entry 1] getInst] getName}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_1 [[$inst getMaster] getName]] || [$inst getName] in $handled} {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk ne "NULL" && [$gclk getName] ni $present} {
    lappend present [$gclk getName]
  }
}
set build_args $::env(CTS_ARGS)
regsub -- {-clk_nets\s+\{[^\}]*\}} $build_args "-clk_nets {$present}" build_args

# --------------------------------------------------------- branch trees ----
# The tree builder balances each net it builds on its own, never one net
# against another, and a partition's insertion delay only against
# registers on the same net. The branches are therefore built here and
# then balanced by delay ahead of their heads.
clock_tree_synthesis {*}$build_args

# The flow calls clock_tree_synthesis again after this script, and a
# second call in one session stops in buffer characterization (CTS-0065).
# The tree is complete by then, so that call only reports.
rename ::clock_tree_synthesis ::clock_tree_synthesis_builder
proc ::clock_tree_synthesis {args} {
  utl::info FLW 932 "clock tree built by clock_tree.tcl, not rebuilt"
}

# The tree builder leaves a root buffer driving 16 or 32 leaf buffers on
# some branches (18 nets in run 29), over the kit's fanout limit of 8. Each
# such net's loads are split, in order along the row, into groups of at
# most 8 behind a buffer of their own, until the net drives 8 or fewer.
proc split_fanout {block master net limit} {
  set driver [$net getFirstOutput]
  set added 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] <= $limit} {
      return $added
    }
    set loads  [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set size   [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 0]
        incr sum_y [lindex $load 1]
      }
      set name "[$net getName]_split_[incr ::split_count]"
      set inst [place_buffer $block $master $name [microns [expr {$sum_x / [llength $group]}]] \
                  [microns [expr {$sum_y / [llength $group]}]] 1]
      set out  [new_net $block $name]
      foreach load $group {
        [lindex $load 2] connect $out
      }
      receive $inst $net
      drive   $inst $out
      incr added
    }
  }
}
set ::split_count 0
set split_nets  0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  if {[llength [$net getITerms]] - 1 > 8} {
    split_fanout $block $buffer $net 8
    incr split_nets
  }
}
utl::info FLW 944 "clock_tree.tcl: $split_nets clock nets over a fanout of 8 split with $::split_count buffers"

# Each SRAM's clock pins join the trunk of its side's branch just ahead
# of the branch head, where the delay stages that balance the branch do
# not reach them, so that the SRAM is clocked about 1 ns before the
# registers that capture its read data. Its clock-to-output is 7.0 ns at
# the slow corner; on the nearest leaf net, as before, a gated leaf
# clocked it 0.73 ns after its capture flops, and the read data missed
# setup (orkney run 26).
foreach pin $macro_pins {
  lassign [[$pin getInst] getLocation] x y
  set side  [expr {[microns $x] < $centre_x ? "west" : "east"}]
  set trunk [[[$block findInst clock_top_$side] findITerm A] getNet]
  # Both ports' clock pins left clk with the other sinks; the tied BIST
  # clock pins keep their nets
  foreach clock_pin [[$pin getInst] getITerms] {
    if {[string match *CLK [[$clock_pin getMTerm] getName]] && [$clock_pin getNet] eq "NULL"} {
      $clock_pin connect $trunk
    }
  }
}

# The balance is judged on placement parasitics with the clock wires'
# resistance and capacitance calibrated to the routed layout. With the
# platform's clock values (2.49 ohm and 0.145 fF a micron) the top's
# registers read 0.57 ns later on average than routed and extracted, and
# the taps 0.30 ns later, so the routed top ran 0.5 to 0.9 ns ahead of the
# partitions (orkney run 30). With 1.2 ohm and 0.12 fF the registers' groups
# read 0.09 ns later on average (-0.07 to +0.27 ns) and the taps 0.02 ns.
set_wire_rc -clock -resistance 1.2e-3 -capacitance 1.2e-4
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The partition's registers arrive at their mean arrival from its clk pin,
# which the views' session writes beside the slow view. The view's own
# clock tree paths span the earliest and the latest clock pin, the SRAMs'
# included, and their mean lay 0.12 ns ahead of the registers' mean
# (march run 7).
proc insertion_delay {} {
  foreach file $::env(LIB_FILES) {
    if {[file tail $file] ne "march_slow.lib"} {
      continue
    }
    set path [file join [file dirname $file] march_clock_slow.txt]
    if {![file readable $path]} {
      utl::error FLW 930 "clock_tree.tcl: $path is missing"
    }
    set handle [open $path]
    set text   [read $handle]
    close $handle
    if {![regexp -line {^mean ([0-9.]+)$} $text -> mean]} {
      utl::error FLW 930 "clock_tree.tcl: no mean arrival in $path"
    }
    return $mean
  }
  utl::error FLW 930 "clock_tree.tcl: no march_slow.lib in LIB_FILES"
}

proc arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc mean_arrival {iterms} {
  if {![llength $iterms]} {
    return 0.0
  }
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# A partition register arrives at its tap's time plus the insertion delay
set insertion [insertion_delay]
if {$insertion < 0.01} {
  utl::warn FLW 938 "clock_tree.tcl: the march view has no clock latency, so the top is balanced to the taps"
}
set tap_pins  [lmap inst $partitions {$inst findITerm clk}]
proc partition_arrival {tap_pins insertion} {
  return [expr {[mean_arrival $tap_pins] + $insertion}]
}

# A branch's mean counts the registers below it: a clock gate on the
# branch (the register clock's gate carries gates of its own) stands for
# the registers behind it, which arrive a gate and a tree later than its
# clock pin.
proc registers_below {iterms} {
  set found {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {![string match sg13g2_*lgcp_1 [[$inst getMaster] getName]]} {
      lappend found $iterm
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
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
        set master [[$load getInst] getMaster]
        if {[string match sg13g2_*lgcp_1 [$master getName]]} {
          lappend pending [[[$load getInst] findITerm GCLK] getNet]
        } elseif {[$master isSequential]} {
          lappend found $load
        } elseif {[[$load getInst] findITerm X] ne "NULL"} {
          lappend pending [[[$load getInst] findITerm X] getNet]
        }
      }
    }
  }
  return $found
}

# The partitions' registers set the target, or the latest branch where it
# is later, up to a cap that leaves the insertion delay's limit of 5.1 ns
# room for the spread inside a branch. The stem's delay then moves the
# partitions and their chain branches to it; the top's own branches hang
# on the root, ahead of that delay. A branch later than the cap is left
# as it is and reported.
set target_cap 4.5
set target [partition_arrival $tap_pins $insertion]
set latest $target
dict for {name iterms} $branches {
  set latest [expr {max($latest, [mean_arrival [registers_below $iterms]])}]
}
set target [expr {max($target, min($latest, $target_cap))}]
dict for {name iterms} $branches {
  set late [mean_arrival [registers_below $iterms]]
  if {$late > $target + 0.05} {
    utl::warn FLW 939 [format "clock_tree.tcl: branch %s arrives at %.3f ns, after the target of %.3f ns" \
      $name $late $target]
  }
}

# Delay stages go just ahead of a pin, one stage measured first, then
# the rest at once, then one more as needed
set delay_buffer [[ord::get_db] findMaster sg13g2_buf_2]
proc add_stage {block master pin name} {
  set net   [$pin getNet]
  set stage [odb::dbInst_create $block $master $name]
  set out   [new_net $block $name]
  lassign [[$pin getInst] getLocation] x y
  $stage setOrient [[$pin getInst] getOrient]
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  $pin disconnect
  [$stage findITerm A] connect $net
  [$stage findITerm X] connect $out
  $pin connect $out
}

proc balance {block master pin name measure target} {
  set start [{*}$measure]
  set count 0
  if {$target - $start < 0.05} {
    return [list $start $count]
  }
  add_stage $block $master $pin ${name}_delay_[incr count]
  estimate_parasitics -placement
  set step [expr {max([{*}$measure] - $start, 0.02)}]
  set more [expr {int(floor(($target - $start) / $step - 0.5))}]
  for {set i 0} {$i < $more} {incr i} {
    add_stage $block $master $pin ${name}_delay_[incr count]
  }
  estimate_parasitics -placement
  while {$target - [{*}$measure] > $step / 2} {
    add_stage $block $master $pin ${name}_delay_[incr count]
    estimate_parasitics -placement
  }
  return [list $start $count]
}

# The stem's delay moves all four taps together
lassign [balance $block $delay_buffer [$centre findITerm A] clock_stem \
           [list partition_arrival $tap_pins $insertion] $target] start count
utl::info FLW 931 [format "%-18s mean arrival %.3f ns, %.3f ns with %d delay stages" \
  partitions $start [partition_arrival $tap_pins $insertion] $count]

# Groups of registers are balanced together, in rounds of timing: one
# stage ahead of each group short of the target, then in each round as
# many more as its shortfall asks, by the delay that its stages gave it
# so far, until no group asks for more. One branch at a time took about
# ten minutes for 140 branches; one round for the rest left branches up to
# 0.38 ns short, since the first stage of a chain gives more delay than
# the next ones. Each entry is {name pin registers stages}: the stages
# already placed ahead of the pin, whose delay is in the start.
proc converge {block master entries target} {
  set state {}
  foreach entry $entries {
    lassign $entry name pin registers stages
    set start [mean_arrival $registers]
    if {!$stages && $target - $start >= 0.05} {
      add_stage $block $master $pin ${name}_delay_[incr stages]
      lappend state [list $name $pin $registers $stages $start 1 0.1]
    } elseif {$stages} {
      lappend state [list $name $pin $registers $stages $start 0 0.1]
    } else {
      lappend state [list $name $pin $registers 0 $start 0 0.1]
    }
  }
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set next {}
    set placed 0
    foreach entry $state {
      lassign $entry name pin registers stages previous added step
      set now [mean_arrival $registers]
      if {$added} {
        set step [expr {max(($now - $previous) / $added, 0.02)}]
      }
      set more 0
      if {$stages} {
        set more [expr {int(round(($target - $now) / $step))}]
      }
      for {set i 0} {$i < $more} {incr i} {
        add_stage $block $master $pin ${name}_delay_[incr stages]
      }
      incr placed [expr {max($more, 0)}]
      lappend next [list $name $pin $registers $stages $now [expr {max($more, 0)}] $step]
    }
    set state $next
    if {!$placed} {
      break
    }
  }
  estimate_parasitics -placement
  return $state
}

set entries {}
set starts  [dict create]
dict for {name iterms} $branches {
  set measured [registers_below $iterms]
  if {![llength $measured]} {
    set measured $iterms
  }
  dict set starts $name [mean_arrival $measured]
  lappend entries [list $name [[$block findInst $name] findITerm A] $measured 0]
}
foreach entry [converge $block $delay_buffer $entries $target] {
  lassign $entry name pin measured stages
  utl::info FLW 931 [format "%-18s mean arrival %.3f ns, %.3f ns with %d delay stages, %d registers" \
    $name [dict get $starts $name] [mean_arrival $measured] $stages [llength $measured]]
}

# ----------------------------------------------------------- leaf stages ----
# A branch's mean hides registers that lie far from it: those beside the
# gates on a gate's output, or beside the gate on a chain branch, arrive a
# gate and a tree ahead of the registers behind those gates. In orkney run
# 30 such registers arrived up to 0.5 ns ahead of their branch. On every
# clock net, the registers more than 0.15 ns ahead of the target get
# delay stages of their own: ahead of the net's buffer where they are its
# only loads, else on a net of their own split from it. One stage each
# first, then the rest from what the first one gave.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock]
                && ![string match sg13g2_*lgcp_1 [$master getName]]}]
}
set early [dict create]
set register_count 0
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  incr register_count
  if {$target - [arrival $clock_pin] > 0.15} {
    dict lappend early [[$clock_pin getNet] getName] $clock_pin
  }
}
# The split stage drives the early registers itself, spread over a few
# hundred um. As a sg13g2_buf_2 it gave 7 registers of u_registers and
# u_clocks a clock slew of 150.8 ps at the typical corner, over sign-off's
# 150 ps (orkney run 46), so it is a sg13g2_buf_4. The stages ahead of it
# drive one pin each and stay sg13g2_buf_2.
set leaf_driver [[ord::get_db] findMaster sg13g2_buf_4]
set leaf_index  0
set leaf_stages 0
set entries     {}
dict for {name pins} $early {
  set net    [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  incr leaf_index
  set others [expr {[llength [$net getITerms]] - 1 - [llength $pins]}]
  if {!$others && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    lappend entries [list clock_leaf_$leaf_index [[$driver getInst] findITerm A] $pins 0]
    continue
  }
  # Split from the net: the first stage drives the early registers alone
  set sum_x 0
  set sum_y 0
  foreach clock_pin $pins {
    lassign [[$clock_pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set stage [place_buffer $block $leaf_driver clock_leaf_${leaf_index}_delay_1 \
               [microns [expr {$sum_x / [llength $pins]}]] [microns [expr {$sum_y / [llength $pins]}]] 1]
  set out [new_net $block clock_leaf_${leaf_index}_delay_1]
  receive $stage $net
  drive   $stage $out
  foreach clock_pin $pins {
    $clock_pin connect $out
  }
  lappend entries [list clock_leaf_$leaf_index [$stage findITerm A] $pins 1]
}
if {[llength $entries]} {
  foreach entry [converge $block $delay_buffer $entries $target] {
    incr leaf_stages [lindex $entry 3]
  }
}
utl::info FLW 945 [format "clock_tree.tcl: %d of %d registers on %d nets more than 0.15 ns ahead of the target, %d delay stages" \
  [llength [concat {*}[dict values $early]]] $register_count [dict size $early] $leaf_stages]

utl::info FLW 933 [format "Target mean arrival %.3f ns, partition insertion delay %.3f ns" $target $insertion]
global_connect
unset_propagated_clock [all_clocks]

# ---------------------------------------------------------- trunk layers ----
# Clock nets keep the signal layers, up to Metal5 (fastroute.tcl). Given
# TopMetal1 and TopMetal2 for the trunks, the global router also routed 17
# signal nets on them (run 27), and chose Metal2 to Metal5 for all trunks
# but one.

utl::info FLW 928 [format "H-tree: centre %.2f um, level 1 %.2f um in %d segments, level 2 %.2f um in %d segments" \
  $centre_x $level1 $level1_repeats $level2 $level2_repeats]
utl::info FLW 929 [format "Taps at %s um" [join [lmap x $tap_x {format %.2f $x}] ", "]]

# ------------------------------------------------------------------ names ----
# Each buffer above took its net's name. A Verilog netlist cannot hold a
# cell and a wire of one name (Yosys stops on the written netlist), so the
# buffers take a suffix.
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_buf"
    incr renamed
  }
}
utl::info FLW 943 "clock_tree.tcl: $renamed buffers renamed apart from their nets"
