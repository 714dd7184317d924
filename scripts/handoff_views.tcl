# ============================================================================
# handoff_views.tcl           Hand-off views of one level, one session
# ============================================================================

# Run by scripts/handoff.sh from the project's root, one TASK a session.
set task    $::env(TASK)
set level   $::env(LEVEL)
set results $::env(RESULTS)
set out     $::env(OUT)
set work    $::env(WORK)
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram    RM_IHPSG13_2P_512x32_c2_bm_bist
set corners {slow typ fast}

# The SRAM's fast view is characterized at -55 C, the cells' at -40 C. The
# top reads the partition's hand-off view of the same corner.
proc corner_libraries {corner} {
  set cell  [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set macro [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  set files [list $::kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell.lib \
                  $::kit/sg13g2_sram/lib/${::sram}_$macro.lib]
  if {$::level eq "orkney"} {
    lappend files $::out/march_$corner.lib
  }
  return $files
}

proc need {path} {
  if {![file readable $path] || [file size $path] == 0} {
    utl::error FLW 930 "handoff_views.tcl: $path is missing or empty"
  }
  return $path
}

# =============================================================== extract ====
# The kit has one extraction rule set, at nominal. The slow and fast files
# scale its capacitance by 1.12 and 0.88, as the sign-off's own maximum and
# minimum RC corners do, so the integrator times at the same corners.
if {$task eq "extract"} {
  set corner $::env(CORNER)
  read_db [need $results/6_final.odb]

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [need $::env(RCX_RULES)]
  set factor [dict get {slow 1.12 typ 1.00 fast 0.88} $corner]
  if {$factor != 1.0} {
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  }
  write_spef $out/${level}_$corner.spef
  exit 0
}

# =============================================================== netlist ====
if {$task eq "netlist"} {
  read_db [need $results/6_final.odb]
  set block [ord::get_db_block]

  # Fill, decap and tap cells have no signal pin and no timing. Antenna
  # diodes stay, because the parasitics name their pins.
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set types [lmap term [$master getMTerms] {$term getSigType}]
      if {"SIGNAL" ni $types && "CLOCK" ni $types} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$level.v
  write_verilog -include_pwr_gnd -remove_cells $physical $out/${level}_power.v

  # ------------------------------------------------------------ abstract ----
  # The partition's abstract is the one that the top was built with, copied
  # by the driver. Its pins are checked against the routed database here.
  if {$level eq "march"} {
    set handle [open [need $out/march.lef]]
    set pins [regexp -all -line {^\s*PIN\s} [read $handle]]
    close $handle
    set terms [llength [$block getBTerms]]
    if {$pins != $terms} {
      utl::error FLW 931 "handoff_views.tcl: march.lef has $pins pins, the routed database $terms"
    }
    utl::info FLW 932 "handoff_views.tcl: march.lef has the database's $terms pins"
    exit 0
  }

  # The writer ends each layer's obstruction at the core's edge, which
  # leaves a band along the outline open to the integrator's router. Every
  # obstruction is widened to the whole outline.
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  set die   [$block getDieArea]
  set dbu   [$block getDbUnitsPerMicron]
  set whole [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $dbu}] \
               [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] \
               [expr {double([$die yMax]) / $dbu}]]
  set handle [open $out/$level.lef]
  set lines  [split [read $handle] "\n"]
  close $handle
  set inside  0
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
    utl::error FLW 933 "handoff_views.tcl: no obstruction found in $level.lef"
  }
  set handle [open $out/$level.lef w]
  puts -nonewline $handle [join $written "\n"]
  close $handle
  utl::info FLW 934 "handoff_views.tcl: $widened obstructions widened to the outline"
  exit 0
}

# =================================================================== sdc ====
# One mode, all three corners with their parasitics, so that the register
# that the port budgets count from is the one nearest the mean clock
# arrival at every corner. REREAD reads the written file back instead and
# writes it once more, for the driver to compare.
proc print_slacks {} {
  foreach side {max min} {
    puts [format "SLACK %s %.4f" $side [expr {[sta::worst_slack_cmd $side] * 1e9}]]
  }
  puts [format "TNS max %.4f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
}

if {$task eq "sdc"} {
  set mode $::env(MODE)
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [corner_libraries $corner] {
      read_liberty -corner $corner [need $library]
    }
  }
  read_db [need $results/6_final.odb]
  foreach corner $corners {
    read_spef -corner $corner [need $out/${level}_$corner.spef]
  }

  set written $out/${level}_$mode.sdc
  puts "SDC READ BEGIN"
  if {[info exists ::env(REREAD)]} {
    read_sdc [need $written]
    set written $work/${level}_${mode}_reread.sdc
  } else {
    set ::clock_tree_built 1
    foreach file $::env(SDC_FILES) {
      read_sdc [need $file]
    }
  }
  puts "SDC READ END"

  print_slacks
  write_sdc -no_timestamp $written
  exit 0
}

# =============================================================== liberty ====
# One corner a session: with several corners loaded, every view takes the
# slow corner's clock-to-output. The flow's constraints are read without the
# clock port's driving cell, or its delay would be counted into every arc.
if {$task eq "liberty"} {
  set corner $::env(CORNER)
  foreach library [corner_libraries $corner] {
    read_liberty [need $library]
  }
  read_db [need $results/6_final.odb]

  set source [open [need $results/6_final.sdc]]
  set lines  [split [string map [list "\\\n" " "] [read $source]] "\n"]
  close $source

  # Generated clocks are left out too. With clk_lite and clk_lite_out
  # defined, the writer gave the AXI4-Lite ports no arc at all and
  # clk_lite_out an arc from itself. Without them clk passes the register
  # clock's gate, so those ports get their arcs from clk.
  set generated {}
  foreach line $lines {
    if {[regexp {^create_generated_clock .*-name (\S+)} $line -> name]} {
      lappend generated $name
    }
  }
  set view    $work/${level}_view_$corner.sdc
  set handle  [open $view w]
  set dropped 0
  foreach line $lines {
    if {[regexp {^set_driving_cell .*\[get_ports \{?clk\}?\]} $line]} {
      incr dropped
      continue
    }
    if {[regexp {^create_generated_clock} $line]} {
      continue
    }
    set named 0
    foreach name $generated {
      if {[string match "*get_clocks \{$name\}*" $line]
          || [regexp "^set_clock_uncertainty .* $name\$" $line]} {
        set named 1
      }
    }
    if {!$named} {
      puts $handle $line
    }
  }
  close $handle
  if {$dropped != 1} {
    utl::error FLW 935 "handoff_views.tcl: expected one driving cell on clk in 6_final.sdc, found $dropped"
  }
  read_sdc $view
  read_spef [need $out/${level}_$corner.spef]
  set_propagated_clock [all_clocks]

  write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib

  # ------------------------------------------------- reference arrivals ----
  # Clock arrival at each register that the port budgets count from, as
  # seen from the clk pin with no driver, which is how the top clocks it
  sta::worst_slack_cmd max
  set handle [open $work/${level}_reference_$corner.txt w]
  foreach name [split [string trim $::env(REFERENCE_PINS)] "\n"] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      utl::error FLW 936 "handoff_views.tcl: reference pin $name not found"
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($late) > 1e6} {
      utl::error FLW 937 "handoff_views.tcl: no clock arrival at $name"
    }
    puts $handle [format "%s %s %.4f %.4f" $corner $name $early $late]
  }
  close $handle
  exit 0
}

utl::error FLW 938 "handoff_views.tcl: unknown task $task"
