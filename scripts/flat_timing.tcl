# ============================================================================
# flat_timing.tcl             Flat timing of the top and four partitions
# ============================================================================

# Run by sta from the project's root, one mode and one corner a session.
# Each level's netlist is written from its database by an openroad session
# of this same script, because the flow's own netlist leaves out the
# antenna diodes that its parasitics name. A level before 6_final is timed
# with placement parasitics, and every figure is then marked as an estimate.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set mode          [setting MODE func]
set corner        [setting CORNER slow]
set stage         [setting STAGE 6_final]
set march_stage   [setting MARCH_STAGE $stage]
set results       [setting RESULTS build/orkney/results/ihp-sg13g2/orkney/base]
set march_results [setting MARCH_RESULTS build/march/results/ihp-sg13g2/march/base]
set checks        [setting CHECKS build/checks]
set kit           $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram          RM_IHPSG13_2P_512x32_c2_bm_bist
set partitions    {u_march0 u_march1 u_march2 u_march3}

# ------------------------------------------------------- netlist session ----
if {[info exists ::env(WRITE_LEVEL)]} {
  set level $::env(WRITE_LEVEL)
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
  read_db $::env(WRITE_DATABASE)

  # Fill, decap and tap cells have no signal pin and no timing
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set types [lmap term [$master getMTerms] {$term getSigType}]
      if {"SIGNAL" ni $types && "CLOCK" ni $types} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(WRITE_DIR)/$level.v
  if {$::env(WRITE_ESTIMATE)} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(WRITE_DIR)/$level.spef
  }
  exit 0
}

# ---------------------------------------------------------------- report ----
file mkdir $checks
set report_name $checks/flat_timing_${mode}_$corner.rpt
set report [open $report_name w]
set failures 0

proc say {line} {
  puts $line
  puts $::report $line
}

proc fatal {message} {
  say "FAIL  $message"
  say "FAIL  flat timing $::mode $::corner: could not be run"
  close $::report
  exit 1
}

# ---------------------------------------------------------------- inputs ----
if {$mode ni {func shift}} {
  fatal "mode $mode is neither func nor shift"
}
if {$corner ni {slow fast}} {
  fatal "corner $corner is neither slow nor fast"
}
set written $checks/flat_timing_${mode}_$corner
file mkdir $written
set sources {}
foreach level {orkney march} {
  set level_results [expr {$level eq "march" ? $march_results : $results}]
  set level_stage   [expr {$level eq "march" ? $march_stage : $stage}]
  set estimated     [expr {$level_stage ne "6_final"}]
  if {![file readable $level_results/$level_stage.odb]} {
    fatal "database $level_results/$level_stage.odb is missing"
  }
  if {[catch {exec env WRITE_LEVEL=$level WRITE_DIR=$written WRITE_ESTIMATE=$estimated \
                WRITE_DATABASE=$level_results/$level_stage.odb \
                openroad -no_init -exit -threads 4 [info script] >& $written/$level.log}]} {
    fatal "netlist of $level not written from $level_stage.odb, see $written/$level.log"
  }
  set netlist($level) $written/$level.v
  if {$estimated} {
    set spef($level) $written/$level.spef
    lappend sources "$level estimated from placement at $level_stage"
  } else {
    set spef($level) $level_results/6_final.spef
    lappend sources "$level extracted at 6_final"
  }
}
set estimate      [expr {$stage ne "6_final" || $march_stage ne "6_final"}]
set label         [expr {$estimate ? "ESTIMATE, " : ""}][join $sources {, }]
set top_netlist   $netlist(orkney)
set march_netlist $netlist(march)
set top_spef      $spef(orkney)
set march_spef    $spef(march)
foreach file [list $top_netlist $march_netlist $top_spef $march_spef \
                constraints/orkney/$mode.sdc constraints/orkney/interface.sdc] {
  if {![file readable $file] || [file size $file] == 0} {
    fatal "input $file is missing or empty"
  }
}

# ---------------------------------------------------------------- design ----
set suffix      [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_suffix.lib
read_verilog $top_netlist
read_verilog $march_netlist
if {[catch {link_design -no_black_boxes orkney}] || [catch {get_cells -quiet u_march0}]} {
  fatal "flat netlist of orkney and march does not link, see the messages above"
}

# Each partition must be the routed module, not a black box or the abstract
foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if {![llength $cell] || [get_property $cell ref_name] ne "march" ||
      [llength [get_cells -quiet $partition/*]] < 1000} {
    fatal "$partition is not the march netlist"
  }
}

# ------------------------------------------------------------ parasitics ----
if {[catch {read_spef $top_spef} message]} {
  fatal "top parasitics $top_spef not read: $message"
}
foreach partition $partitions {
  if {[catch {read_spef -path $partition $march_spef} message]} {
    fatal "partition parasitics $march_spef not read for $partition: $message"
  }
}

# ----------------------------------------------------------- constraints ----
# The top's constraints time the flat design. The port budgets count from
# the mean arrival of the built tree, so the tree is declared built first.
# Before the tree the clocks stay ideal, as the flow times them then.
set tree_built [expr {[string index $stage 0] >= 4 && [string index $march_stage 0] >= 4}]
if {$tree_built} {
  set ::clock_tree_built 1
}

# The port budgets count from the register nearest the mean arrival of
# the top's own registers, as in the top's sign-off, its flow and the
# hand-off constraints, which see each partition as a macro. Taken over
# every register of both levels, the mean came 80 ps earlier at the fast
# corner (1.855 against 1.935 ns in Release 1.1's layout), and the flat
# check read the pose input's hold at +0.003 ns, below the top's own
# sessions.
proc top_mean_arrival {clock} {
  if {!$::tree_built} {
    return [list -clock $clock]
  }
  set latencies [::clock_arrival::latencies]
  if {![dict exists $latencies $clock]} {
    return [list -clock $clock]
  }
  set top {}
  set all {}
  dict for {pin corners} [dict get $latencies $clock] {
    set time [lindex [dict values $corners] 0]
    lappend all $time
    if {![string match u_march* [sta::get_full_name $pin]]} {
      dict set top $pin $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $top]] / [dict size $top]}]
  set ranked {}
  dict for {pin time} $top {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $rising $clock]} {
      set off [expr {abs([lindex [dict values [dict get $rising $clock]] 0] - $mean)}]
      lappend ranked [list $off [sta::get_full_name $pin] $pin]
    }
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name pin
  set ::reference [format "%s, top mean %.3f ns over %d registers, mean of both levels %.3f ns over %d" \
    $name [expr {$mean * 1e9}] [dict size $top] \
    [expr {[tcl::mathop::+ {*}$all] / [llength $all] * 1e9}] [llength $all]]
  return [list -clock $clock -reference_pin $pin]
}

set ::reference "clock edge, ideal clocks"
if {[catch {read_sdc constraints/orkney/$mode.sdc} message]} {
  fatal "constraints constraints/orkney/$mode.sdc not read: $message"
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
  set clocks "propagated"
} else {
  set clocks "ideal, no tree before 4_cts"
}
set source [open constraints/orkney/interface.sdc]
set text [read $source]
close $source
set budgets $checks/flat_timing_interface_${mode}_$corner.sdc
if {[regsub -all {\[at_mean_arrival clk\]} $text {[top_mean_arrival clk]} text] != 1} {
  fatal "constraints/orkney/interface.sdc does not set its budgets with one at_mean_arrival clk"
}
set handle [open $budgets w]
puts -nonewline $handle $text
close $handle
if {[catch {read_sdc $budgets} message]} {
  fatal "constraints constraints/orkney/interface.sdc not read: $message"
}

# 5% OCV, early and late, whatever the constraints set
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------- summary ----
say "flat timing of orkney with u_march0 to u_march3, mode $mode, corner $corner"
say "parasitics  $label"
say "clocks      $clocks, 5% OCV"
say "top         $top_netlist, $top_spef"
say "partition   $march_netlist, $march_spef (read_spef -path for each instance)"
say "constraints constraints/orkney/$mode.sdc, constraints/orkney/interface.sdc"
say "reference   $::reference"
say ""

# ------------------------------------------------------------ annotation ----
# Every net with a load must carry parasitics, or its wire is timed as
# zero. Unread SRAM outputs and unused scan inputs drive no load.
with_output_to_variable coverage {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $coverage]} {
  fatal "parasitic annotation report not understood"
}
set unannotated {}
foreach line [split $coverage "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {$net eq "NULL"} {
    continue
  }
  if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
say [format "%-36s %9d" "loaded nets without parasitics" [llength $unannotated]]
if {[llength $unannotated]} {
  incr failures
  say "FAIL  loaded nets without parasitics, first [lrange $unannotated 0 3]"
}
say ""

# ------------------------------------------------------------------ hops ----
# Each hop is named by the pins that its paths cross, forward data first,
# then the ready that returns against it
proc pins {patterns} {
  set found {}
  foreach pattern $patterns {
    set found [concat $found [get_pins -quiet $pattern]]
  }
  return $found
}
set hops {}
lappend hops "refill top -> u_march0"     {u_march0/rf_in_valid u_march0/rf_in_kind* u_march0/rf_in_data*}
lappend hops "refill ready u_march0 -> top" {u_march0/rf_in_ready}
lappend hops "pixel token top -> u_march0" {u_march0/px_in_valid u_march0/px_in_kind* u_march0/px_in_tag* u_march0/px_in_data*}
lappend hops "pixel ready u_march0 -> top" {u_march0/px_in_ready}
foreach chain {refill pixel} prefix {rf px} {
  foreach from {0 1 2} {
    set to [expr {$from + 1}]
    lappend hops "$chain u_march$from -> u_march$to" \
      [list u_march$to/${prefix}_in_valid u_march$to/${prefix}_in_kind* u_march$to/${prefix}_in_tag* u_march$to/${prefix}_in_data*]
    lappend hops "$chain ready u_march$to -> u_march$from" [list u_march$to/${prefix}_in_ready]
  }
}
lappend hops "pixel u_march3 -> top"       {u_march3/px_out_valid u_march3/px_out_kind* u_march3/px_out_tag* u_march3/px_out_data*}
lappend hops "pixel ready top -> u_march3" {u_march3/px_out_ready}

proc worst {through delay} {
  set paths [find_timing_paths -through $through -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return ""
  }
  set path [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0 1]
  return [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

say [format "%-36s %9s %9s  %s" "hop" "setup ns" "hold ns" "worst hold path"]
foreach {hop patterns} $hops {
  set through [pins $patterns]
  if {![llength $through]} {
    incr failures
    say [format "%-36s no boundary pin matches %s" $hop $patterns]
    continue
  }
  set setup [worst $through max]
  set hold  [worst $through min]
  if {$setup eq "" || $hold eq ""} {
    incr failures
    say [format "%-36s FAIL no timed path crosses the hop" $hop]
    continue
  }
  set setup_slack [lindex $setup 0]
  set hold_slack  [lindex $hold 0]
  set verdict [expr {$setup_slack >= 0.0 && $hold_slack >= 0.0 ? "" : "  FAIL"}]
  if {$verdict ne ""} {
    incr failures
  }
  say [format "%-36s %9.3f %9.3f  %s -> %s%s" $hop $setup_slack $hold_slack \
    [lindex $hold 1] [lindex $hold 2] $verdict]
}
say ""

# --------------------------------------------------------------- overall ----
# Each search frees the paths of the one before, so each is read at once
foreach kind {setup hold} delay {max min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    fatal "no timed $kind path in the flat design"
  }
  set path  [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0 1]
  set slack [get_property $path slack]
  set verdict [expr {$slack >= 0.0 ? "" : "  FAIL"}]
  if {$verdict ne ""} {
    incr failures
  }
  say [format "%-36s %9.3f  %s -> %s%s" "worst $kind, whole design" $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $verdict]
}
say [format "%-36s %9.3f" "total negative setup slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
say [format "%-36s %9.3f" "total negative hold slack"  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
say ""

# --------------------------------------------------------------- verdict ----
set scope [expr {$estimate ? " (ESTIMATE, top $stage, partition $march_stage)" : ""}]
if {$failures} {
  say "FAIL  flat timing $mode $corner$scope, items below slack 0: $failures"
  close $report
  exit 1
}
say "PASS  flat timing $mode $corner$scope: every hop and path at slack >= 0"
close $report
