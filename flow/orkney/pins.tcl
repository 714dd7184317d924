# ============================================================================
# pins.tcl                    Orkney-SVR pins by interface and edge
# ============================================================================

# AXI4 read on the south edge in the west region, pose and AXI4-Lite on
# the north edge at the west end, the compositor stream on the north edge
# over the east region, and clock, reset and test at the south centre.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set die        [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set start      [expr {$::env(TOP_MARGIN) + 20.0}]

proc ports_matching {block patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach term [$block getBTerms] {
      if {[string match $pattern [$term getName]]} {
        lappend group [$term getName]
      }
    }
    if {![llength $group]} {
      utl::error FLW 913 "pins.tcl: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc place_row {names x y pitch} {
  foreach name $names {
    place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size {0.3 0.8} \
      -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# ------------------------------------------------------------ AXI4 read ----
# East of the staging SRAMs. Pins are placed before the macros, so their
# east edge is taken from the plan: turned R90 against the core's west
# edge (macros.tcl), an SRAM is as wide as its master is tall.
set sram_east 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "march"} {
    set sram_east [expr {max($sram_east, double([[$block getCoreArea] xMin] + [$master getHeight]) / $dbu)}]
  }
}
place_row [ports_matching $block {m_axi_ar* m_axi_r*}] [expr {$sram_east + 20.0}] 0.0 1.92

# ----------------------------------------------------- pose, AXI4-Lite ----
place_row [ports_matching $block {clk_lite_out lite_rst_n irq s_axil_* pose_*}] \
  [expr {$sram_east + 20.0}] $die_height 2.88

# --------------------------------------------------- compositor stream ----
set pixels [ports_matching $block {pix_*}]
place_row $pixels [expr {$die_width - $start - [llength $pixels] * 1.92}] $die_height 1.92

# --------------------------------------------------- clock, reset, test ----
# Clock in the middle, the rest alternately either side of it
set centre [expr {round($die_width / 2 / 0.48) * 0.48}]
set offset 0
foreach name [ports_matching $block {clk rst_n scan_en test_mode scan_in* scan_out*}] {
  place_pin -pin_name $name -layer Metal2 -location [list [expr {$centre + $offset}] 0.0] \
    -pin_size {0.3 0.8} -force_to_die_boundary
  set offset [expr {$offset > 0 ? -$offset : -$offset + 2.88}]
}
