# ============================================================================
# scan_swap.tcl               Level pins, then every flop to scan
# ============================================================================

# ------------------------------------------------------------------ pins ----
source $::env(PIN_PLACEMENT_TCL)

# ------------------------------------------------------------ scan flops ----
# The swap runs here, ahead of the power grid, because scan_replace crashes
# on this kit once the grid exists. Scan inputs stay open until the chains
# are stitched after the first placement.
set block [ord::get_db_block]
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_dfrbpq?_[0-9]+$} $master]} {
    lappend plain [$inst getName] $master
  }
}

scan_replace

# Each flop keeps its drive strength
set swapped 0
foreach {name master} $plain {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 921 "scan_swap.tcl: flop $name is gone after scan_replace"
  }
  set twin "sg13g2_s[string range $master 7 end]"
  if {[[$inst getMaster] getName] ne $twin} {
    if {![$inst swapMaster [[ord::get_db] findMaster $twin]]} {
      utl::error FLW 922 "scan_swap.tcl: $name cannot take $twin"
    }
  }
  incr swapped
}

foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
    utl::error FLW 923 "scan_swap.tcl: [$inst getName] has no scan twin"
  }
}
utl::info FLW 924 "scan_swap.tcl: $swapped flops replaced by their scan twins"
