# ============================================================================
# eco.tcl                     Timing and slew ECO on a routed level
# ============================================================================

# Reads a finished level with its extracted parasitics, repairs slew, setup
# and hold with margin for sign-off's own extraction, reroutes only the nets
# whose pins moved or changed, and writes the result as 6_1_fill.odb, from
# which the flow's report and GDS steps write 6_final again.
set results  $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram     RM_IHPSG13_2P_512x32_c2_bm_bist

# ----------------------------------------------------------------- design ----
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
read_db $results/6_final.odb
read_sdc $results/6_final.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef -corner slow $results/6_final.spef
read_spef -corner fast $results/6_final.spef
# The platform's list, and no latch or clock gate as a repair cell
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dllr* sg13g2_dlh*}

puts [format "ECO before: setup %.3f ns, hold %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# ------------------------------------------------------------------ edits ----
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
set_routing_layers -signal Metal2-Metal5
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.10 -repair_tns 100
repair_timing -hold -hold_margin 0.15
detailed_placement
check_placement

# Nets of every cell that is new, moved or resized are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental

# ----------------------------------------------------------------- route ----
detailed_route -verbose 1
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement

write_db $results/6_1_fill.odb
file copy -force $results/6_final.sdc $results/6_1_fill.sdc
