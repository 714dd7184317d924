# ============================================================================
# clock_report.tcl            Tap spread, insertion delay and skew
# ============================================================================

# Run as: openroad -no_init -exit scripts/clock_report.tcl
# TOP_RESULTS and MARCH_RESULTS are the two levels' results folders, and
# MARCH_VIEWS may name other partition views than those of its results. Each
# corner is timed in sessions of its own, which this script starts for
# itself: the top gives the taps and its own registers, the partition its
# registers from its clk pin. PARASITICS=placement times placed databases
# by estimate instead, for a trial, and then never passes.

set limits {
  tap_spread_ns   0.100
  insertion_ns    5.100
  skew_ns         0.700
}
set corners {slow fast}
set stage   [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set extracted [expr {!([info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement")}]

# ================================================================ session ====
# One level at one corner: prints FIGURE lines for the driver below

proc corner_libraries {corner} {
  set kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set sram RM_IHPSG13_2P_512x32_c2_bm_bist
  set cell [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  set macro [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  return [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell.lib $kit/sg13g2_sram/lib/${sram}_$macro.lib]
}

proc need {path} {
  if {![file readable $path]} {
    puts "MISSING $path"
    exit 2
  }
  return $path
}

# Clock pins of the flops, macros left out, with their rising arrivals as
# timed for setup. Early and late arrivals differ by the derates, so every
# spread below is taken over late arrivals alone.
proc flop_arrivals {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    set name [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    } else {
      incr ::unclocked
    }
  }
  return $arrivals
}
set unclocked 0

proc print_spread {prefix arrivals} {
  if {![llength $arrivals]} {
    puts "MISSING flops at $prefix"
    exit 2
  }
  set sorted [lsort -real $arrivals]
  set early  [lindex $sorted 0]
  set late   [lindex $sorted end]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  puts [format "FIGURE %s_count %d"   $prefix [llength $arrivals]]
  puts [format "FIGURE %s_unclocked %d" $prefix $::unclocked]
  puts [format "FIGURE %s_early %.4f" $prefix $early]
  puts [format "FIGURE %s_late %.4f"  $prefix $late]
  puts [format "FIGURE %s_mean %.4f"  $prefix [expr {$sum / [llength $arrivals]}]]
}

proc session {level corner stage extracted} {
  set results [need $::env([dict get {orkney TOP_RESULTS march MARCH_RESULTS} $level])]
  foreach library [corner_libraries $corner] {
    read_liberty [need $library]
  }
  if {$level eq "orkney"} {
    set views [expr {[info exists ::env(MARCH_VIEWS)] ? $::env(MARCH_VIEWS) : $::env(MARCH_RESULTS)}]
    read_liberty [need $views/march_$corner.lib]
  }
  read_db  [need $results/$stage.odb]
  read_sdc [need $results/$stage.sdc]
  set_propagated_clock [all_clocks]
  if {$extracted} {
    read_spef [need $results/$stage.spef]
  } else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
  }
  # Timing is updated before any property is read: on the routed top with
  # its SPEF, reading a pin's arrival first crashed the session (signal 11)
  report_worst_slack -max

  if {$level eq "orkney"} {
    set names [lmap cell [get_cells -filter "ref_name == march"] {get_full_name $cell}]
    if {[llength $names] != 4} {
      puts "MISSING four march instances, found [llength $names]"
      exit 2
    }
    set index 0
    foreach inst [lsort -dictionary $names] {
      set pin [get_pins $inst/clk]
      puts [format "FIGURE tap%d_name %s"  $index $inst]
      puts [format "FIGURE tap%d_late %.4f" $index [get_property $pin arrival_max_rise]]
      puts [format "FIGURE tap%d_slew %.4f" $index [get_property $pin slew_max_rise]]
      incr index
    }
    print_spread top [flop_arrivals]
  } else {
    # The tap's slew from the top's session drives the partition's clk pin
    if {[info exists ::env(TAP_SLEW)]} {
      set_input_transition $::env(TAP_SLEW) [get_ports clk]
    }
    print_spread march [flop_arrivals]
  }
  puts "SESSION DONE"
}

if {[info exists ::env(CLOCK_REPORT_LEVEL)]} {
  session $::env(CLOCK_REPORT_LEVEL) $::env(CORNER) $stage $extracted
  exit 0
}

# ================================================================= driver ====

proc run_session {level corner extra} {
  set environment [list env CLOCK_REPORT_LEVEL=$level CORNER=$corner {*}$extra]
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
  set status  [catch {exec {*}$environment openroad -no_init -no_splash -exit -threads $threads \
                         [info script] 2>@1} output]
  set figures [dict create]
  foreach line [split $output "\n"] {
    if {[regexp {^FIGURE (\S+) (\S+)$} $line -> name value]} {
      dict set figures $name $value
    } elseif {[regexp {^(MISSING|Error|\[ERROR)} $line]} {
      puts "$level $corner: $line"
    }
  }
  if {$status || ![string match "*SESSION DONE*" $output]} {
    puts "$level $corner: session failed"
    return ""
  }
  return $figures
}

proc figure {figures name} {
  if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]
      || abs([dict get $figures $name]) > 1e6} {
    puts "UNPARSED $name"
    set ::failed 1
    return 0.0
  }
  return [dict get $figures $name]
}

proc verdict {value limit} {
  if {$value <= $limit} {
    return pass
  }
  set ::failed 1
  return FAIL
}

set failed 0
set source [expr {$extracted ? "extracted parasitics" : "placement estimate"}]
puts "Clock tree report, stage $stage, $source"
puts "  top:       $::env(TOP_RESULTS)"
puts "  partition: $::env(MARCH_RESULTS)"

foreach corner $corners {
  set top [run_session orkney $corner {}]
  if {$top eq ""} {
    set failed 1
    continue
  }
  set slews {}
  for {set i 0} {$i < 4} {incr i} {
    lappend slews [figure $top tap${i}_slew]
  }
  set tap_slew [expr {([tcl::mathfunc::max {*}$slews])}]
  set march [run_session march $corner [list TAP_SLEW=$tap_slew]]
  if {$march eq ""} {
    set failed 1
    continue
  }

  # ------------------------------------------------------------ taps ----
  puts ""
  puts "Corner $corner"
  puts [format "  %-10s %10s %10s" Tap arrival slew]
  set taps {}
  for {set i 0} {$i < 4} {incr i} {
    set late [figure $top tap${i}_late]
    lappend taps $late
    puts [format "  %-10s %10.3f %10.3f" [dict get $top tap${i}_name] $late [figure $top tap${i}_slew]]
  }
  set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]

  # --------------------------------------------------------- registers ----
  # A partition flop arrives at its tap's time plus its own time from the
  # partition's clk pin
  set inside_early [figure $march march_early]
  set inside_late  [figure $march march_late]
  set early [expr {min([figure $top top_early], [tcl::mathfunc::min {*}$taps] + $inside_early)}]
  set late  [expr {max([figure $top top_late],  [tcl::mathfunc::max {*}$taps] + $inside_late)}]
  puts [format "  %-22s %8s %10s %10s %10s" Registers count unclocked first last]
  puts [format "  %-22s %8d %10d %10.3f %10.3f" "top" [figure $top top_count] \
    [figure $top top_unclocked] [figure $top top_early] [figure $top top_late]]
  puts [format "  %-22s %8d %10d %10.3f %10.3f" "partition, from clk" [figure $march march_count] \
    [figure $march march_unclocked] $inside_early $inside_late]
  puts [format "  %-22s %8d %10d %10.3f %10.3f" "partitions, from port" [expr {4 * [figure $march march_count]}] \
    [expr {4 * [figure $march march_unclocked]}] \
    [expr {[tcl::mathfunc::min {*}$taps] + $inside_early}] [expr {[tcl::mathfunc::max {*}$taps] + $inside_late}]]

  # ------------------------------------------------------------ limits ----
  set skew [expr {$late - $early}]
  puts [format "  %-22s %10s %10s %8s" Figure value limit result]
  foreach {name value} [list tap_spread_ns $spread insertion_ns $late skew_ns $skew] {
    set limit [dict get $limits $name]
    puts [format "  %-22s %10.3f %10.3f %8s" "$name ($corner)" $value $limit [verdict $value $limit]]
  }

  # A flop without a clock arrival is outside every figure above
  set unclocked [expr {[figure $top top_unclocked] + [figure $march march_unclocked]}]
  puts [format "  %-22s %10d %10d %8s" "unclocked ($corner)" $unclocked 0 [verdict $unclocked 0]]
}

puts ""
if {!$extracted} {
  puts "Placement estimate only, so no figure above is a sign-off figure"
  set failed 1
}
puts [expr {$failed ? "FAIL" : "PASS"}]
exit [expr {$failed ? 1 : 0}]
