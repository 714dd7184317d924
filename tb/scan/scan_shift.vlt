// ============================================================================
// scan_shift.vlt              Verilator settings of the top scan build
// ============================================================================
`verilator_config

// The four partitions share one model, built once
hier_block -module "march"
