# ============================================================================
# eco_setup.tcl               Slow-corner setup around the hold-only ECO
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# Run in a session of the slow corner alone, once on the database that the
# hold-only pass reads (ECO_SETUP_STEP = before) and once on the one that
# it writes (after). Only the second holds the result to the margin.
set input  $::env(ECO_SETUP_INPUT)
set step   $::env(ECO_SETUP_STEP)
set margin $::env(ECO_SLOW_SETUP_MARGIN)
if {$step ni {before after}} {
  error "eco setup: ECO_SETUP_STEP is $step, not before or after"
}
load_design $input 5_route.sdc
set_propagated_clock [all_clocks]

if {[sta::scenes] ne "slow"} {
  error "eco setup: corners [sta::scenes] loaded, the check wants the slow corner alone"
}

# ------------------------------------------------------- parasitics ----
set spef $::env(RESULTS_DIR)/[file rootname $input]_setup.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
file delete -force $spef

# ------------------------------------------------------------ slack ----
set worst [expr {[sta::worst_slack_cmd max] * 1e9}]
# One path a group comes back: the worst of them is named
set path  [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
set endpoint [get_full_name [get_property $path endpoint]]
puts [format "eco slow setup %-6s %-18s %7.3f ns  margin %.3f ns  %s" \
        $step [file rootname $input] $worst $margin $endpoint]

if {$step eq "after" && $worst < $margin} {
  error [format "eco setup: slow-corner setup %.3f ns on %s after the hold-only pass, under the margin of %.3f ns" \
           $worst $endpoint $margin]
}
