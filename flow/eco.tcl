# ============================================================================
# eco.tcl                     Timing ECO on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# The ECO runs on the routed database (5_3_fillcell.odb) and writes
# 5_4_eco.odb. A second pass that repairs hold alone (ECO_HOLD_ONLY = 1),
# in a session of another corner, reads the first pass's result and
# writes a database of its own name (ECO_INPUT, ECO_NAME).
set eco_input [expr {[env_var_exists_and_non_empty ECO_INPUT] ? $::env(ECO_INPUT) : "5_3_fillcell.odb"}]
set eco_name  [expr {[env_var_exists_and_non_empty ECO_NAME] ? $::env(ECO_NAME) : "5_4_eco"}]
set hold_only [expr {[env_var_exists_and_non_empty ECO_HOLD_ONLY] && $::env(ECO_HOLD_ONLY)}]
load_design $eco_input 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# A level with input diodes legalises through their wrapper, which checks
# that each still stands beside its gate (input_diodes.tcl of the level)
set diodes $::env(FLOW_DIR)/$::env(DESIGN_NAME)/input_diodes.tcl
if {[file exists $diodes]} {
  source $diodes
  input_diode_wrap $eco_name
}

# ------------------------------------------------------------ procs ----
proc extract {} {
  if {![info exists ::rcx_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::rcx_defined 1
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$::eco_name.spef
  read_spef $::env(RESULTS_DIR)/$::eco_name.spef
}

proc report_scenes {label} {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set hold  [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    puts [format "eco %-9s %-5s setup %7.3f ns  hold %7.3f ns" $label $name $setup $hold]
  }
  puts [format "eco %-9s endpoints failing setup %d, hold %d" $label \
          [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

# -------------------------------------------------- before the ECO ----
# Placement estimates come first so that repair estimates the nets it
# changes from their pins; the extracted values then replace them on
# every other net. Without a source, changed nets are timed by wire
# load (EST-0027).
estimate_parasitics -placement
extract
report_scenes routed

set before_status [dict create]
foreach inst [$block getInsts] {
  dict set before_status [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

remove_fillers
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# ------------------------------------------------------- clock trim ----
# The trim edits the database directly, which leaves the estimator out
# of step with it (EST-0104 at the next edit). The estimate is made again,
# and the extracted values then replace it on every net they still fit.
if {!$hold_only && [info exists ::env(ECO_CLOCK_TCL)]} {
  source $::env(ECO_CLOCK_TCL)
  estimate_parasitics -placement
  read_spef $::env(RESULTS_DIR)/$::eco_name.spef
}

# Without the trim, the hold-only pass makes the estimate again after
# the fillers are removed, or repair stops on EST-0104.
if {$hold_only} {
  estimate_parasitics -placement
  read_spef $::env(RESULTS_DIR)/$::eco_name.spef
}

# ------------------------------------------------- rebuffer chains ----
# Repair at global routing can string single-fanout rebuffer cells along
# one path (22 of them, 3.1 ns, on the worst path of march run 9). Every
# chain of three or more is taken out here and the path repaired again
# on extracted parasitics. The names are given one by one, because
# remove_buffers with an empty list strips every buffer in the design,
# the clock tree's too.
proc rebuffer_next {inst} {
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    return ""
  }
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  if {![string match rebuffer* [$load getName]]} {
    return ""
  }
  return $load
}

proc remove_rebuffer_chains {label} {
  set block $::block
  set rebuffers [dict create]
  foreach inst [$block getInsts] {
    if {[string match rebuffer* [$inst getName]]} {
      dict set rebuffers [$inst getName] $inst
    }
  }
  set heads [dict keys $rebuffers]
  foreach name [dict keys $rebuffers] {
    set next [rebuffer_next [dict get $rebuffers $name]]
    if {$next ne ""} {
      set heads [lsearch -all -inline -not -exact $heads [$next getName]]
    }
  }
  set chain_cells {}
  foreach name $heads {
    set chain [list $name]
    set next [rebuffer_next [dict get $rebuffers $name]]
    while {$next ne ""} {
      lappend chain [$next getName]
      set next [rebuffer_next $next]
    }
    if {[llength $chain] >= 3} {
      puts "eco chain [llength $chain]: [lindex $chain 0] .. [lindex $chain end]"
      lappend chain_cells {*}$chain
    }
  }
  puts "eco rebuffer chains $label: [llength $chain_cells] cells"
  if {!$::hold_only && [llength $chain_cells] > 0} {
    remove_buffers {*}$chain_cells
  }

  return [llength $chain_cells]
}
remove_rebuffer_chains before

# ----------------------------------------------------------- repair ----
# This session read the routed partition's worst setup slack at +0.024
# ns where the sign-off of the same layout (march run 9) read -0.151 ns,
# so setup is repaired to 0.23 ns here to leave 50 ps at sign-off. Worst
# hold read alike in both (+0.063 and +0.061 ns at the fast corner).
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.23}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)]  ? $::env(ECO_HOLD_MARGIN)  : 0.04}]

# The hold-only pass leaves the clock, the rebuffer chains and setup as
# the first pass left them.
if {!$hold_only} {
  repair_design
  repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer" \
    -skip_last_gasp
  # The repair can build a chain again: in march run 20 it grew one to
  # 38 rebuffer cells, which read +0.227 ns here and -0.819 ns after the
  # route. Chains are removed once more and setup repaired without new
  # buffers; on a copy of that build the stage then read +0.251 ns after
  # its route (march_20_fixed_diodes.rst).
  report_scenes setup
  if {[remove_rebuffer_chains repair]} {
    repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap" -skip_last_gasp
  }
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
report_scenes repaired

# --------------------------------------------------------- placement ----
# Only new and resized cells move; every other cell is locked around the
# legalizer and given its old status back afterwards.
# A level may move cells of its own first (ECO_PLACE_TCL), naming them in
# eco_free so that they are legalized too.
set eco_free {}
if {[env_var_exists_and_non_empty ECO_PLACE_TCL]} {
  source $::env(ECO_PLACE_TCL)
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_status $name] || $name in $eco_free} {
    continue
  }
  lassign [dict get $before_status $name] master status
  if {$master eq [[$inst getMaster] getName] && $status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ------------------------------------------------------------ routing ----
# Every signal and clock net is routed again from a new global route. The
# router could not read back the wires that it had ended off the track
# grid at ports and macro pins (DRT-1010, 33 nets at a time), and with
# those nets alone cleared it started from 401,447 violations on the kept
# wires (both in march run 10). A clean route of the whole partition
# costs about as much as the flow's own.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "eco nets routed again: $cleared"

# A level may route some nets ahead of the others (ECO_PRE_ROUTE_TCL),
# return them to the detailed router afterwards (ECO_POST_ROUTE_TCL) and
# undo its routing settings once every net is routed (ECO_ROUTED_TCL)
source $::env(FASTROUTE_TCL)
if {[env_var_exists_and_non_empty ECO_PRE_ROUTE_TCL]} {
  source $::env(ECO_PRE_ROUTE_TCL)
}
global_route -congestion_report_file $::env(REPORTS_DIR)/${::eco_name}_congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
if {[env_var_exists_and_non_empty ECO_POST_ROUTE_TCL]} {
  source $::env(ECO_POST_ROUTE_TCL)
}

set route_args [list -output_drc $::env(REPORTS_DIR)/${::eco_name}_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

# Where the router stops on nets that it cannot read back (DRT-1010) or
# whose pins it cannot reach (DRT-1231), those nets lose their wires and
# the route runs again.
proc route_once {} {
  detailed_route {*}$::route_args
}

proc route {} {
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set ::route_output ""
    set failed [catch {tee -variable ::route_output route_once} message]
    set text $::route_output
    set ::route_output ""
    if {!$failed} {
      return
    }
    set nets {}
    foreach {line net} [regexp -all -inline -line {DRT-(?:1010|1231)[^\n]*net ([^ \n]+)} $text] {
      lappend nets [string trimright $net .]
    }
    set nets [lsort -unique $nets]
    if {![llength $nets]} {
      error "eco: detailed_route failed: $message"
    }
    foreach name $nets {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        error "eco: detailed_route named net $name, which is not in the design"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco route attempt $attempt: [llength $nets] nets lose their wires"
  }
  error "eco: detailed_route still fails after four attempts"
}
route

# ----------------------------------------------------------- antennas ----
# Diodes go on every net within 10% of the ratio limit, because each
# reroute after a repair moves wires on nets near the limit: without a
# margin three rounds left u_view.product[9] at 205.7 against 200
# (orkney run 33). Each reroute can still push one more net over, and
# five rounds left one at the top twice (92, 9, 2, 1, 2 and 1 nets in
# orkney run 37), so up to ten rounds are run. A level that is clean
# sooner stops sooner, as before.
#
# A diode counts on a layer only where the wires join it to the gate at
# or below that layer. On net17673 of the top (orkney run 44) the check
# gave the diodes credit from Metal3 up and none on Metal2, so the Metal2
# ratio at the sg13g2_buf_1 that the net ends on stayed at 309.9 against
# 200 through all ten rounds. A net that still breaks the rule after a
# round therefore has the gate it ends on swapped for a larger cell of the
# same family, whose input gate area brings the ratio 10% under the
# limit, and is routed again.
proc lef_gate_areas {lef} {
  set areas [dict create]
  set file [open $lef]
  while {[gets $file line] >= 0} {
    regexp {^MACRO\s+(\S+)} $line -> macro
    regexp {^\s+PIN\s+(\S+)} $line -> pin
    if {[regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
      set key $macro/$pin
      if {![dict exists $areas $key] || [dict get $areas $key] < $area} {
        dict set areas $key $area
      }
    }
  }
  close $file
  return $areas
}

# Violating gate pins of a check_antennas report, each with its net and
# the largest factor by which a ratio exceeds its limit
proc antenna_pins {report} {
  set pins [dict create]
  set file [open $report]
  while {[gets $file line] >= 0} {
    regexp {^Net:\s+(\S+)} $line -> net
    regexp {^\s+Pin:\s+(\S+)} $line -> pin
    regexp {area ratio:\s+([0-9.]+)} $line -> ratio
    if {[regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line -> limit]} {
      set excess [expr {$ratio / $limit}]
      if {![dict exists $pins $pin] || [lindex [dict get $pins $pin] 1] < $excess} {
        dict set pins $pin [list $net $excess]
      }
    }
  }
  close $file
  return $pins
}

# Returns 1 when the gate was swapped
proc antenna_upsize {pin excess} {
  if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name terminal]} {
    return 0
  }
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)_[0-9]+$} $master -> family] || ![dict exists $::gate_areas $master/$terminal]} {
    return 0
  }
  set area   [dict get $::gate_areas $master/$terminal]
  set needed [expr {$area * $excess * 1.1}]

  # The family's sizes by name. sta::find_equiv_cells is not used: on a
  # cell that has no other size (sg13g2_a221oi_1) it crashes the session
  # (signal 11 in orkney's ECO of the build of commit 336a3ba, reproduced
  # in a session of its own).
  set candidates {}
  foreach key [dict keys $::gate_areas ${family}_*/$terminal] {
    set name [lindex [split $key /] 0]
    if {![regexp "^${family}_\[0-9\]+\$" $name]} {
      continue
    }
    set cell [lindex [get_lib_cells */$name] 0]
    if {$cell eq "" || [get_property $cell dont_use]} {
      continue
    }
    set candidate [dict get $::gate_areas $key]
    if {$candidate > $area} {
      lappend candidates [list $candidate $name]
    }
  }
  if {![llength $candidates]} {
    return 0
  }
  set candidates [lsort -real -index 0 $candidates]
  set chosen [lindex $candidates end 1]
  foreach entry $candidates {
    if {[lindex $entry 0] >= $needed} {
      set chosen [lindex $entry 1]
      break
    }
  }
  puts [format "eco antenna %s: %s to %s, ratio %.2f times the limit" $pin $master $chosen $excess]
  $inst swapMaster [[ord::get_db] findMaster $chosen]

  # The larger cell alone finds a legal site; its nets lose their wires
  set kept {}
  foreach other [$::block getInsts] {
    if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
      $other setPlacementStatus LOCKED
      lappend kept $other
    }
  }
  detailed_placement
  foreach other $kept {
    $other setPlacementStatus PLACED
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return 1
}

set gate_areas     [lef_gate_areas $::env(SC_LEF)]
set antenna_report $::env(REPORTS_DIR)/${::eco_name}_antennas.log
set antenna_nets   {}
for {set round 1} {$round <= 10} {incr round} {
  if {![check_antennas -report_file $antenna_report]} {
    break
  }
  set pins [antenna_pins $antenna_report]
  set again [dict filter $pins script {pin entry} {expr {[lindex $entry 0] in $antenna_nets}}]
  set antenna_nets [lsort -unique [lmap entry [dict values $pins] {lindex $entry 0}]]

  set upsized 0
  if {[dict size $again]} {
    global_route -start_incremental
    dict for {pin entry} $again {
      incr upsized [antenna_upsize $pin [lindex $entry 1]]
    }
    global_route -end_incremental
  }
  if {!$upsized} {
    repair_antennas -ratio_margin 10
  }
  route
}
set antenna_left [check_antennas -report_file $antenna_report]
if {$antenna_left} {
  set antenna_nets [lsort -unique [lmap entry [dict values [antenna_pins $antenna_report]] {lindex $entry 0}]]
  error "eco: after ten rounds the antenna rule is still broken on [join $antenna_nets {, }]"
}

if {[env_var_exists_and_non_empty ECO_ROUTED_TCL]} {
  source $::env(ECO_ROUTED_TCL)
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/$::eco_name.odb

# --------------------------------------------------------- after ----
extract
report_scenes eco

# A setup miss after the route fails the stage, whose database stays for
# reading; march run 20 went on to sign-off with one of -0.819 ns.
foreach name [sta::scenes] {
  set setup [expr {[sta::worst_slack_scene [sta::find_scene $name] max] * 1e9}]
  if {$setup < 0} {
    error [format "eco: setup slack %.3f ns in scene %s after the route" $setup $name]
  }
}
file delete -force $::env(RESULTS_DIR)/$::eco_name.spef
