# ============================================================================
# abstract.tcl                march timing views and LEF
# ============================================================================

# One corner a session: with several corners loaded, every view takes the
# slow corner's clock-to-output. The clock port has no driving cell here,
# or the driver's delay would be counted into every arc of the view.
set corner  $::env(CORNER)
set results $::env(RESULTS)
set stage   [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram    RM_IHPSG13_2P_512x32_c2_bm_bist
set suffix  [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_suffix.lib
read_db $results/$stage.odb

# The flow's constraints, less the clock port's driving cell
set source  [open $results/$stage.sdc]
set written [open $results/march_view_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^set_driving_cell .*\[get_ports \{?clk\}?\]} $line]} {
    puts $written $line
  }
}
close $source
close $written
read_sdc $results/march_view_$corner.sdc

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$stage eq "6_final"} {
  read_spef $results/6_final.spef
  set_propagated_clock [all_clocks]
} else {
  # Before the tree the clock net is one unbuffered net to every register,
  # which the view would carry as a clock tree path of about 20 ns. The
  # view is written with an ideal tree instead, as the top is timed then.
  set_wire_rc -clock -resistance 0 -capacitance 0
  estimate_parasitics -placement
}

write_timing_model -library_name march_$corner $results/march_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/march.lef
}
