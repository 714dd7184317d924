# ============================================================================
# pins.tcl                    march pins: chains west and east, test south
# ============================================================================

# Each chain input on the west edge stands at exactly the height of its
# output twin on the east edge, so that abutted partitions join by straight
# wires across the channel. The chain pins sit at the middle of the band
# between the bank rows; clock, reset and test pins use the gap between the
# south banks.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set die        [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set chain_pitch 1.68
set test_pitch  2.88

proc ports_matching {block pattern} {
  set names {}
  foreach term [$block getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return [lsort -dictionary $names]
}

# ------------------------------------------------------------ chain pins ----
set west {}
set east {}
foreach chain {rf px} {
  foreach field {valid ready kind tag data} {
    set inputs  [ports_matching $block "${chain}_in_${field}*"]
    set outputs [ports_matching $block "${chain}_out_${field}*"]
    if {[llength $inputs] != [llength $outputs]} {
      utl::error FLW 903 "pins.tcl: ${chain}_in_$field and ${chain}_out_$field differ in width"
    }
    lappend west {*}$inputs
    lappend east {*}$outputs
  }
}
if {![llength $west]} {
  utl::error FLW 904 "pins.tcl: no chain ports found"
}

set first_y [expr {$die_height / 2 - ([llength $west] - 1) * $chain_pitch / 2}]
set first_y [expr {round($first_y / 0.42) * 0.42}]
foreach input $west output $east {
  place_pin -pin_name $input  -layer Metal3 -location [list 0.0 $first_y] \
    -pin_size {0.8 0.3} -force_to_die_boundary
  place_pin -pin_name $output -layer Metal3 -location [list $die_width $first_y] \
    -pin_size {0.8 0.3} -force_to_die_boundary
  set first_y [expr {$first_y + $chain_pitch}]
}

# ------------------------------------------------------------- test pins ----
# Clock in the middle, the rest alternately either side of it
set test_pins [list clk rst_n scan_en test_mode chain_last \
  {*}[ports_matching $block scan_in*] {*}[ports_matching $block scan_out*]]
set centre [expr {round($die_width / 2 / 0.48) * 0.48}]
set offset 0
foreach name $test_pins {
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 905 "pins.tcl: port $name not found"
  }
  place_pin -pin_name $name -layer Metal2 -location [list [expr {$centre + $offset}] 0.0] \
    -pin_size {0.3 0.8} -force_to_die_boundary
  set offset [expr {$offset > 0 ? -$offset : -$offset + $test_pitch}]
}
