# ============================================================================
# synth.tcl                   Synthesis with clock gates ahead of mapping
# ============================================================================

# The stock synthesis sequence, flat, with one step added: enabled register
# groups are moved behind sg13g2_slgcp_1 before the flops are mapped.
source $::env(SCRIPTS_DIR)/synth_preamble.tcl

# ------------------------------------------------------ unsupported options ----
# This script keeps only the stock flat path, so any setting that would take
# another branch stops it rather than being ignored.
foreach name {SYNTH_GUT SYNTH_HIERARCHICAL SYNTH_MOCK_LARGE_MEMORIES} {
  if {[env_var_exists_and_non_empty $name] && $::env($name)} {
    error "synth.tcl: $name is not supported"
  }
}
foreach name {SYNTH_KEEP_MODULES SYNTH_RETIME_MODULES SYNTH_WRAPPED_OPERATORS
              SWAP_ARITH_OPERATORS DFF_LIB_FILE DFF_MAP_FILE} {
  if {[env_var_exists_and_non_empty $name]} {
    error "synth.tcl: $name is not supported"
  }
}

# ----------------------------------------------------------------- design ----
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

if {[env_var_exists_and_non_empty SYNTH_HIER_SEPARATOR]} {
  scratchpad -set flatten.separator $::env(SYNTH_HIER_SEPARATOR)
}

set synth_args [env_var_or_empty SYNTH_ARGS]
if {[env_var_exists_and_non_empty SYNTH_OPERATIONS_ARGS]} {
  set synth_args [concat $synth_args $::env(SYNTH_OPERATIONS_ARGS)]
} else {
  set synth_args [concat $synth_args -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
}
if {[env_var_exists_and_non_empty SYNTH_OPT_HIER]} {
  lappend synth_args -hieropt
}

# ----------------------------------------------------------- flop arrays ----
# Register arrays are mapped word by word before the coarse passes. Left to
# them, adjacent words are merged into wider ones (entry 1 of a queue then
# becomes bits 44 to 87 of entry 0), and the netlist's registers no longer
# carry the RTL's names, which the comparison with the RTL goes by.
yosys proc
opt_clean
memory -nowiden

# ----------------------------------------------------------- coarse synth ----
synth -flatten -run :fine {*}$synth_args

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# ------------------------------------------------------------- fine synth ----
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

# ------------------------------------------------------------ adder map ----
if {[env_var_exists_and_non_empty ADDER_MAP_FILE]} {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}

# ------------------------------------------------------------- latch map ----
if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}

# ------------------------------------------------------------ clock gates ----
# The kit has no enable flop, so every enabled bit costs a feedback mux of
# 9 to 18 um2, against 30.8 um2 for one gate. Groups below the clock tree's
# leaf cluster of 8 flops would add a gated branch without taking a leaf
# buffer away, and the skew between gated and free branches grows with the
# number of gates, so only groups of CLOCK_GATE_MIN_FLOPS and more are gated.
# The test enable is tied low here and joined to scan_en at scan stitching.
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt \
  clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE \
    -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# -------------------------------------------------------------- flop map ----
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# ------------------------------------------------------------- logic map ----
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

if {$::env(SYNTH_INSBUF)} {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# ---------------------------------------------------------------- reports ----
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# ----------------------------------------------------------------- netlist ----
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
