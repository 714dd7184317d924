#!/usr/bin/env bash
# ============================================================================
# reset_xprop.sh              Four-state reset simulation of the top
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# ============================================================================
#  Inputs
# ============================================================================
stage=${STAGE:-6_final}
work=${XPROP_WORK:-build/sim/xprop}
break_flop=${BREAK_FLOP:-u_clocks.divider_q}
broken=0
[[ ${1:-} == --break ]] && broken=1

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

fail() {
  echo "FAIL reset_xprop: $*"
  exit 1
}

# Netlists (.v or .odb) come from the environment, or else from the build
# folder at STAGE
default_netlist() {
  local base=build/$1/results/ihp-sg13g2/$1/base/$stage
  if [[ -f $base.v ]]; then echo "$base.v"; else echo "$base.odb"; fi
}

orkney_netlist=${ORKNEY_NETLIST:-$(default_netlist orkney)}
march_netlist=${MARCH_NETLIST:-$(default_netlist march)}

for file in "$orkney_netlist" "$march_netlist" "${models[@]}"; do
  [[ -f $file ]] || fail "missing input $file"
done
rm -rf "$work"
mkdir -p "$work"

# A database is written out as Verilog first
verilog_of() {
  local level=$1 netlist=$2
  if [[ $netlist == *.odb ]]; then
    ODB_FILE=$netlist VERILOG_FILE=$work/$level.v \
      openroad -no_init -exit tb/scan/write_netlist.tcl >"$work/$level.write.log" 2>&1 ||
      fail "writing $netlist, see $work/$level.write.log"
    verilog=$work/$level.v
  else
    verilog=$netlist
  fi
}

verilog_of orkney "$orkney_netlist"
orkney_verilog=$verilog
verilog_of march "$march_netlist"
march_verilog=$verilog
echo "Top netlist:       $orkney_netlist"
echo "Partition netlist: $march_netlist"

# ============================================================================
#  Bad input
# ============================================================================
# The copy holds one reset flop of the top with its reset pin tied high
if ((broken)); then
  python3 - "$orkney_verilog" "$work/orkney_broken.v" "$break_flop" <<'EOF' || fail "no flop $break_flop to break"
import re, sys
source, target, name = sys.argv[1:]
text = open(source).read()
pattern = re.compile(r"(sg13g2_\w+\s+\\?" + re.escape(name) + r"\S*\s*\((?:[^;]*?))\.RESET_B\(([^()]*)\)", re.S)
text, count = pattern.subn(r"\1.RESET_B(1'b1)", text, count=1)
if count != 1:
    sys.exit(1)
open(target, "w").write(text)
EOF
  orkney_verilog=$work/orkney_broken.v
  echo "Bad input: reset pin of flop $break_flop tied high in $orkney_verilog"
fi

# ============================================================================
#  Compile and run
# ============================================================================
iverilog -g2012 -o "$work/reset_xprop.vvp" -s reset_xprop_tb \
  "${models[@]}" "$march_verilog" "$orkney_verilog" tb/xprop/reset_xprop_tb.sv \
  >"$work/compile.log" 2>&1 || fail "compile, see $work/compile.log"

vvp -n "$work/reset_xprop.vvp" | tee "$work/run.log"
verdict=$(grep -E '^(PASS|FAIL) reset_xprop' "$work/run.log" | tail -n 1)
[[ $verdict == PASS* ]] || fail "see $work/run.log"
echo "PASS reset_xprop"
