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

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -15 "$logs/$name.log" | sed 's/^/      /'
  fi
}

step cases           make cases

# A signoff run passes on SIGNOFF PASS, OPEN or PARTIAL, which exit 0
step bench-march      signoff run signoff/march.toml  --only lock,design,bench --out build/signoff_ci/march
step bench-orkney     signoff run signoff/orkney.toml --only lock,design,bench --out build/signoff_ci/orkney

# --------------------------------------------------- march through placement ----
step place-march      make place-march NUM_CORES="$cores"
step check-flow       make check-flow NUM_CORES="$cores"
step early-march      make early-march NUM_CORES="$cores"

# ------------------------------------------------------- top, synthesized ----
step early-orkney     make early-orkney NUM_CORES="$cores"

# ------------------------------------------------------------- floorplans ----
step check-floorplan  make check-floorplan NUM_CORES="$cores"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
