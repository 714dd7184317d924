#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh               Scan shift simulation through every chain
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# ============================================================================
#  Inputs
# ============================================================================
level=${1:-}
broken=0
[[ ${2:-} == --break ]] && broken=1
stage=${STAGE:-6_final}
work=${SCAN_WORK:-build/sim/scan_$level}
jobs=${NUM_CORES:-4}

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

[[ $level == march || $level == orkney ]] || fail "usage: $0 march|orkney [--break]"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
srams=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

# Netlists (.v or .odb) and chain lists come from the environment, or else
# from the build folder at STAGE
default_netlist() {
  local base=build/$1/results/ihp-sg13g2/$1/base/$stage
  if [[ -f $base.v ]]; then echo "$base.v"; else echo "$base.odb"; fi
}

march_netlist=${MARCH_NETLIST:-$(default_netlist march)}
orkney_netlist=${ORKNEY_NETLIST:-$(default_netlist orkney)}
march_list=${MARCH_CHAIN_LIST:-$(dirname "$march_netlist")/scan_chains.txt}
orkney_list=${ORKNEY_CHAIN_LIST:-$(dirname "$orkney_netlist")/scan_chains.txt}

inputs=("$march_netlist" "$liberty" "${srams[@]}")
[[ $level == orkney ]] && inputs+=("$orkney_netlist")
for file in "${inputs[@]}"; do
  [[ -f $file ]] || fail "missing input $file"
done
rm -rf "$work"
mkdir -p "$work"

# A database is written out as Verilog first
verilog_of() {
  local name=$1 netlist=$2
  if [[ $netlist == *.odb ]]; then
    ODB_FILE=$netlist VERILOG_FILE=$work/$name.v \
      openroad -no_init -exit tb/scan/write_netlist.tcl >"$work/$name.write.log" 2>&1 ||
      fail "writing $netlist, see $work/$name.write.log"
    verilog=$work/$name.v
  else
    verilog=$netlist
  fi
}

# ============================================================================
#  Chains
# ============================================================================
# Lengths and inversions are traced through SCD and Q (or Q_N) in the
# netlist, and compared with the chain list where one is given.
trace() {
  local name=$1 list=$2
  shift 2
  local compare=()
  if [[ -f $list ]]; then
    compare=(--list "$list")
  else
    echo "No chain list at $list, so the lengths rest on the trace alone"
  fi
  python3 tb/scan/scan_chains.py "${compare[@]}" --json "$work/$name.json" "$@" \
    | tee "$work/$name.chains.log"
  [[ ${PIPESTATUS[0]} -eq 0 ]] || fail "chain trace of $name"
}

verilog_of march "$march_netlist"
march_verilog=$verilog
echo "Partition netlist: $march_netlist"
trace march "$march_list" --top march --chains 4 --include "$work/chains.svh" "$march_verilog"
netlists=("$march_verilog")

if [[ $level == orkney ]]; then
  verilog_of orkney "$orkney_netlist"
  orkney_verilog=$verilog
  echo "Top netlist:       $orkney_netlist"
  trace orkney "$orkney_list" --top orkney --chains 20 --block "march=$work/march.json" \
    --include "$work/chains.svh" "$orkney_verilog"
  netlists+=("$orkney_verilog")
fi

# ============================================================================
#  Bad input
# ============================================================================
# The copy of the level's netlist has the SCD pin of the middle flop of
# chain 0 tied low, with the lengths traced from the intact netlist.
if ((broken)); then
  target=${netlists[-1]}
  python3 - "$work/$level.json" "$target" "$work/${level}_broken.v" <<'EOF' || fail "no flop to break"
import json, re, sys
chains, source, copy = sys.argv[1:]
flops = [flop for flop in json.load(open(chains))[0]["flops"] if "/chain" not in flop]
name = flops[len(flops) // 2]
text = open(source).read()
pattern = re.compile(r"(\s" + re.escape(name) + r"\s*\([^;]*?\.SCD\()[^()]*(\))", re.S)
text, count = pattern.subn(r"\g<1>1'b0\g<2>", text, count=1)
if count != 1:
    sys.exit(1)
open(copy, "w").write(text)
print(f"Bad input: SCD of {name} tied low in {copy}")
EOF
  netlists[-1]=$work/${level}_broken.v
fi

# ============================================================================
#  Cell models
# ============================================================================
# The kit's Verilog models take their clock and data through the delayed
# nets of timing checks, which Verilator does not drive, so the cells are
# built from Liberty, and the clock gate, which has no function there, from
# a model of its own.
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
  >"$work/cells.log" 2>&1 || fail "cell models, see $work/cells.log"

# ============================================================================
#  Build and run
# ============================================================================
# The top builds the partition as a hierarchical block, whose parallel
# build once stopped with the block's class incomplete in its precompiled
# header (orkney run 32, 3 jobs) and passed again with one; it builds with
# one job.
settings=()
build_jobs=$jobs
if [[ $level == orkney ]]; then
  settings=(--hierarchical tb/scan/scan_shift.vlt)
  build_jobs=1
fi
verilator --binary --timing -j "$build_jobs" --top-module "${level}_scan_tb" "${settings[@]}" \
  --Mdir "$work/obj" -o scan_shift --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
  -I"$work" "$work/cells.v" tb/scan/clock_gate_cell.sv "${srams[@]}" \
  "${netlists[@]}" tb/scan/scan_shift_check.sv "tb/scan/${level}_scan_tb.sv" \
  >"$work/build.log" 2>&1 || fail "build, see $work/build.log"

"$work/obj/scan_shift" | tee "$work/run.log"
verdict=$(grep -E '^(PASS|FAIL) scan_shift' "$work/run.log" | tail -n 1)
[[ $verdict == PASS* ]] || fail "$level, see $work/run.log"
echo "PASS scan_shift $level"
