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

# The view's clock tree paths span the earliest and the latest clock pin,
# the SRAMs' included, so their mean is not the registers' mean arrival,
# to which the top balances its tree. That mean, from the clk pin, is
# written here for each corner.
set sum   0.0
set count 0
set early 1e9
set late  -1e9
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    utl::error FLW 917 "abstract.tcl: no clock arrival at [get_full_name $pin]"
  }
  set sum   [expr {$sum + $arrival}]
  set early [expr {min($early, $arrival)}]
  set late  [expr {max($late, $arrival)}]
  incr count
}
if {!$count} {
  utl::error FLW 918 "abstract.tcl: no register clock pin found"
}
set handle [open $results/march_clock_$corner.txt w]
puts $handle "# Register clock arrival from the clk pin, ns, rising, corner $corner, stage $stage"
puts $handle [format "registers %d" $count]
puts $handle [format "mean %.4f" [expr {$sum / $count}]]
puts $handle [format "early %.4f" $early]
puts $handle [format "late %.4f" $late]
close $handle
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/march.lef
  # The writer ends each layer's obstruction at the core's top edge, which
  # leaves a band 3.15 um high along the outline's north edge open to the
  # top's router, where no pin lies. Every obstruction is widened to the
  # whole outline, so the top routes no wire over the partition.
  set die    [[ord::get_db_block] getDieArea]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set whole  [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $dbu}] \
                [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] \
                [expr {double([$die yMax]) / $dbu}]]
  set handle [open $results/march.lef]
  set lines  [split [read $handle] "\n"]
  close $handle
  set inside 0
  set widened 0
  set written {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\s*RECT\s} $line]} {
      set line "     $whole"
      incr widened
    }
    lappend written $line
  }
  if {$widened == 0} {
    utl::error FLW 915 "abstract.tcl: no obstruction found in march.lef"
  }
  set handle [open $results/march.lef w]
  puts -nonewline $handle [join $written "\n"]
  close $handle
  utl::info FLW 916 "abstract.tcl: $widened obstructions widened to the outline"
}
