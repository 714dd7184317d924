#!/usr/bin/env bash
# ============================================================================
# ci.sh                       CI steps with a closing count
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-8}
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0

report() {
  local name=$1 status=$2 seconds=$3
  if [[ $status -eq 0 ]]; then
    passed=$((passed + 1))
    echo "PASS  $name ($seconds s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($seconds s), last lines of $logs/$name.log:"
    tail -15 "$logs/$name.log" | sed 's/^/      /'
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" >"$logs/$name.log" 2>&1
  report "$name" $? $((SECONDS - start))
}

# ------------------------------------------------------------ bench runs ----
# The bench, its coverage and its mutants at both levels run beside the
# flow, one core each. A signoff run passes on SIGNOFF PASS, OPEN or
# PARTIAL, which exit 0.
checks=lock,design,bench,coverage,mutants
start=$SECONDS
signoff run signoff/march.toml  --only $checks --out build/signoff_ci/march  >"$logs/bench-march.log" 2>&1 &
march_bench=$!
signoff run signoff/orkney.toml --only $checks --out build/signoff_ci/orkney >"$logs/bench-orkney.log" 2>&1 &
orkney_bench=$!

step cases           make cases
step status-resets   make status-resets

# --------------------------------------------------- march through placement ----
step place-march      make place-march NUM_CORES="$cores"
step check-flow       make check-flow NUM_CORES="$cores"
step early-march      make early-march NUM_CORES="$cores"

# ------------------------------------------------------- top, synthesized ----
step early-orkney     make early-orkney NUM_CORES="$cores"

# ------------------------------------------------------------- floorplans ----
step check-floorplan  make check-floorplan NUM_CORES="$cores"

wait $march_bench
report bench-march $? $((SECONDS - start))
wait $orkney_bench
report bench-orkney $? $((SECONDS - start))

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
