# ============================================================================
# report_timing.tcl           Worst paths of a placed level, one corner
# ============================================================================

# Reads the placed database with the sign-off constraints of one mode, at
# one corner, with placement parasitics, and lists the worst paths with
# their logic depth.
set level   $::env(LEVEL)
set results $::env(RESULTS)
set mode    [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner  [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set stage   [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set count   [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 20}]
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram    RM_IHPSG13_2P_512x32_c2_bm_bist

set suffix      [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# ---------------------------------------------------------------- design ----
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_suffix.lib
if {[info exists ::env(MARCH_VIEWS)]} {
  read_liberty $::env(MARCH_VIEWS)/march_$corner.lib
}
read_db $results/$stage.odb
foreach sdc [list constraints/$level/$mode.sdc constraints/$level/interface.sdc] {
  read_sdc $sdc
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# --------------------------------------------------------------- summary ----
puts [format "SUMMARY level %s stage %s mode %s corner %s" $level $stage $mode $corner]
puts [format "SUMMARY worst setup slack %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "SUMMARY total negative setup slack %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "SUMMARY worst hold slack %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts [format "SUMMARY setup violations %d" [sta::endpoint_violation_count max]]

# -------------------------------------------------------------- worst paths ----
# Depth counts the cells between the launching and the capturing register
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [get_name [get_cells -of_objects $pin]]
    if {$inst ne "" && [lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  puts [format "PATH %7.3f depth %2d %s -> %s" [get_property $path slack] \
    [expr {max(0, [llength $cells] - 2)}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# -------------------------------------------------------- worst by unit ----
# The worst path between each pair of units, named by the instance path
# without its last level, among the worst 5,000 endpoints
proc unit_of {name} {
  regsub {\$.*$} $name {} name
  regsub {\[[0-9]+\]} $name {} name
  set parts [split $name .]
  return [join [lrange $parts 0 end-1] .]
}
set seen {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  if {$slack > 0.5} {
    break
  }
  set key "[unit_of [get_full_name [get_property $path startpoint]]] -> [unit_of [get_full_name [get_property $path endpoint]]]"
  if {[dict exists $seen $key]} {
    continue
  }
  set cells {}
  foreach point [get_property $path points] {
    set inst [get_name [get_cells -of_objects [get_property $point pin]]]
    if {$inst ne "" && [lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  dict set seen $key 1
  puts [format "UNIT %7.3f depth %2d %s (%s -> %s)" $slack [expr {max(0, [llength $cells] - 2)}] $key \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
