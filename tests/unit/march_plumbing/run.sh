#!/usr/bin/env bash
# ============================================================================
# run.sh                      Partition plumbing unit benches and lint
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/unit/march_plumbing}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
here=$root/tests/unit/march_plumbing
rtl=$root/rtl
failed=0

mkdir -p "$work"

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

run_bench() {
  local top=$1
  local arguments=$2
  shift 2
  if ! verilator --binary --timing +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
       --Mdir "$work/$top" --top-module "$top" "$@" > "$work/$top.build.log" 2>&1; then
    echo "FAIL  $top (build, see $work/$top.build.log)"
    failed=1
    return
  fi
  if "$work/$top/V$top" $arguments > "$work/$top$arguments.log" 2>&1 \
     && grep -q "^BENCH PASS" "$work/$top$arguments.log"; then
    echo "PASS  $top $arguments"
  else
    echo "FAIL  $top $arguments (see $work/$top$arguments.log)"
    failed=1
  fi
}

run_bench chain_rx_tb  "" $here/chain_rx_tb.sv $rtl/common/chain_rx.sv
run_bench refill_tb    "" $here/refill_tb.sv $rtl/march/march_refill.sv $rtl/march/march_banks.sv \
  $rtl/common/chain_rx.sv $rtl/common/sram_2p_512x32.sv $models
run_bench refill_tb    "+chain_last" $here/refill_tb.sv $rtl/march/march_refill.sv $rtl/march/march_banks.sv \
  $rtl/common/chain_rx.sv $rtl/common/sram_2p_512x32.sv $models
run_bench packer_tb    "" $here/packer_tb.sv $rtl/march/march_packer.sv $rtl/march/march_queue.sv
run_bench pixel_hop_tb "" $here/pixel_hop_tb.sv $rtl/march/march_pixel_hop.sv $rtl/march/march_queue.sv \
  $rtl/common/chain_rx.sv

# ----------------------------------------------------------------------------
# Lint of the partition
# ----------------------------------------------------------------------------

if verilator --lint-only -Wall +define+FUNCTIONAL --top-module march $here/lint.vlt \
     $rtl/common/*.sv $rtl/march/*.sv -v ${models// / -v } > "$work/lint.log" 2>&1; then
  echo "PASS  lint march"
else
  echo "FAIL  lint march (see $work/lint.log)"
  failed=1
fi

exit $failed
