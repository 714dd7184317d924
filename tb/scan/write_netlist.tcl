# ============================================================================
# write_netlist.tcl           Verilog netlist of a database for simulation
# ============================================================================

read_db $::env(ODB_FILE)

# Physical cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set type [$master getType]
    if {$type ne "CORE" && $type ne "BLOCK"} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells [lsort -unique $physical] $::env(VERILOG_FILE)
