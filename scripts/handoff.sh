#!/usr/bin/env bash
# ============================================================================
# handoff.sh                  Hand-off views of both levels
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=${HANDOFF_DIR:-build/handoff}
work=$out/logs
# HANDOFF_LEVELS=march writes the partition's views alone, while the top
# is still being built; the manifest then says so
levels=${HANDOFF_LEVELS:-march orkney}
threads=${NUM_CORES:-4}
python=${PYTHON_EXE:-python3}
corners=(slow typ fast)
rcx_rules=$FLOW_HOME/platforms/ihp-sg13g2/rcx_patterns.rules

fail() {
  echo "handoff: FAIL $*"
  exit 1
}

results() {
  echo "build/$1/results/ihp-sg13g2/$1/base"
}

# One openroad session of handoff_views.tcl: LOG TASK LEVEL [VARIABLE=VALUE ...]
session() {
  local log=$work/$1.log task=$2 level=$3
  shift 3
  echo "handoff: $(basename "$log" .log)"
  env TASK="$task" LEVEL="$level" RESULTS="$(results "$level")" OUT="$out" WORK="$work" \
    RCX_RULES="$rcx_rules" "$@" \
    openroad -no_init -no_splash -exit -threads "$threads" scripts/handoff_views.tcl \
    </dev/null >"$log" 2>&1 ||
    fail "$task of $level did not complete, see $log"
}

need() {
  for file in "$@"; do
    [[ -s $file ]] || fail "$file is missing or empty"
  done
}

# The run of each level: the make variable, else the level's last row of
# the run table
last_run() {
  awk -F, -v level="$1" '$2 == level { run = $1 } END { print run }' runs/runs.csv
}
declare -A runs=(
  [march]=${HANDOFF_RUN_MARCH:-$(last_run march)}
  [orkney]=${HANDOFF_RUN_ORKNEY:-$(last_run orkney)}
)
declare -A modes

# ============================================================================
#  Inputs
# ============================================================================
for level in $levels; do
  [[ $level == march || $level == orkney ]] || fail "unknown level $level"
done
levels=$(for level in march orkney; do [[ " $levels " == *" $level "* ]] && echo "$level"; done)
levels=$(echo $levels)
[[ " $levels " == *" march "* ]] ||
  fail "the top's views are timed with the partition's, so march must be among the levels"

command -v openroad >/dev/null || fail "openroad is not on the PATH"
"$python" -c "import klayout.db" 2>/dev/null || fail "$python has no klayout module (set PYTHON_EXE)"
need "$rcx_rules" /opt/signoff/sdc.tcl runs/runs.csv
[[ -n ${runs[march]} && -n ${runs[orkney]} ]] || fail "no run name for a level in runs/runs.csv"

for level in $levels; do
  base=$(results "$level")
  need "$base"/6_final.{odb,gds,sdc,spef} "signoff/$level.toml"
done

# The partition's abstract is copied as the top read it, so it must have
# been written from the finished database, as 'make layout' does
march_base=$(results march)
need "$march_base/march.lef" "$march_base/march_clock_slow.txt"
grep -q "stage 6_final" "$march_base/march_clock_slow.txt" ||
  fail "march views were not written from 6_final ($march_base/march_clock_slow.txt); run 'make layout'"
[[ $march_base/march.lef -nt $march_base/6_final.odb ]] ||
  fail "march.lef is older than the finished partition; run 'make layout'"
grep -q ANTENNAGATEAREA "$march_base/march.lef" ||
  fail "march.lef has no antenna areas on its pins; run 'make layout'"

rm -rf "$out"
mkdir -p "$work"
inputs=()
for level in $levels; do
  inputs+=("$(results "$level")/6_final.odb" "$(results "$level")/6_final.gds")
done

# ============================================================================
#  Layout
# ============================================================================
cp "$march_base/6_final.gds" "$out/march.gds"
cp "$march_base/march.lef" "$out/march.lef"
gds_options=(--partition "$out/march.gds")
if [[ " $levels " == *" orkney "* ]]; then
  cp "$(results orkney)/6_final.gds" "$out/orkney.gds"
  gds_options+=(--top "$out/orkney.gds")
fi
echo "handoff: GDS check"
"$python" scripts/handoff_files.py gds "${gds_options[@]}" >"$work/gds.log" 2>&1
status=$?
cat "$work/gds.log"
((status == 0)) || fail "GDS check, see $work/gds.log"

# ============================================================================
#  Views of each level
# ============================================================================
# The partition comes first, because the top is timed with its views
for level in $levels; do
  session "${level}_netlist" netlist "$level"
  need "$out/$level.v" "$out/${level}_power.v" "$out/$level.lef"

  # The top's abstract gets the antenna areas of its pins, as the
  # partition's did when its views were written
  if [[ $level == orkney ]]; then
    openroad -python -no_init -exit flow/lef_antennas.py "$(results orkney)/6_final.odb" "$out/orkney.lef" \
      >"$work/orkney_lef_antennas.log" 2>&1 || fail "antenna areas of orkney.lef, see $work/orkney_lef_antennas.log"
  fi

  # -------------------------------------------------------- parasitics ----
  for corner in "${corners[@]}"; do
    session "${level}_extract_$corner" extract "$level" CORNER="$corner"
    need "$out/${level}_$corner.spef"
  done

  # ------------------------------------------------------- constraints ----
  # Each mode's files are read as sign-off reads them and written back with
  # every budget resolved. The written file must read back with no message
  # and give the same slacks, and writing it again must change nothing.
  listed=$("$python" scripts/handoff_files.py modes "signoff/$level.toml") ||
    fail "modes of signoff/$level.toml not read"
  sdc_files=()
  while read -r mode files; do
    modes[$level]+="$mode "
    session "${level}_sdc_$mode" sdc "$level" MODE="$mode" SDC_FILES="$files"
    session "${level}_sdc_${mode}_reread" sdc "$level" MODE="$mode" REREAD=1
    written=$out/${level}_$mode.sdc
    need "$written"
    sdc_files+=("$written")
    ! grep -qE '^\s*source\b' "$written" || fail "$written still sources a file"
    messages=$(sed -n '/^SDC READ BEGIN/,/^SDC READ END/p' "$work/${level}_sdc_${mode}_reread.log" |
               grep -E 'WARNING|ERROR' || true)
    [[ -z $messages ]] || fail "$written does not read back cleanly: $messages"
    grep -qE '^SLACK' "$work/${level}_sdc_$mode.log" || fail "no slack in $work/${level}_sdc_$mode.log"
    cmp -s <(grep -E '^(SLACK|TNS)' "$work/${level}_sdc_$mode.log") \
           <(grep -E '^(SLACK|TNS)' "$work/${level}_sdc_${mode}_reread.log") ||
      fail "$written times differently from the constraints it was written from"
    cmp -s "$written" "$work/${level}_${mode}_reread.sdc" ||
      fail "$written changes when written again, see $work/${level}_${mode}_reread.sdc"
  done <<<"$listed"

  # ------------------------------------------------------ timing views ----
  references=$("$python" scripts/handoff_files.py references "${sdc_files[@]}") ||
    fail "reference pins of $level not read"
  for corner in "${corners[@]}"; do
    session "${level}_liberty_$corner" liberty "$level" CORNER="$corner" REFERENCE_PINS="$references"
    need "$out/${level}_$corner.lib"
    grep -q "cell *( *\"\?$level\"\? *)" "$out/${level}_$corner.lib" ||
      fail "$out/${level}_$corner.lib has no cell $level"
  done

  # ------------------------------------------------------ port budgets ----
  "$python" scripts/handoff_files.py budgets --level "$level" --run "${runs[$level]}" --out "$out" \
    --work "$work" --modes ${modes[$level]} || fail "port budgets of $level"
done

# ============================================================================
#  Tap report
# ============================================================================
# The report's own verdict is a result of the design and goes into the
# manifest. Only a report that could not be made fails here.
notes=()
if [[ " $levels " == *" orkney "* ]]; then
  report=$out/orkney_tap_report.txt
  echo "handoff: tap report"
  TOP_RESULTS=$(results orkney) MARCH_RESULTS=$march_base NUM_CORES=$threads \
    openroad -no_init -no_splash -exit -threads "$threads" scripts/clock_report.tcl \
    >"$work/tap_report.log" 2>&1
  sed -n '/^Clock tree report/,$p' "$work/tap_report.log" >"$report"
  verdict=$(tail -n 1 "$report")
  for corner in slow fast; do
    grep -q "^Corner $corner" "$report" || fail "tap report has no corner $corner, see $report"
  done
  ! grep -qE 'session failed|UNPARSED|MISSING' "$report" || fail "tap report incomplete, see $report"
  [[ $verdict == PASS || $verdict == FAIL ]] || fail "tap report has no verdict, see $report"
  notes+=(--note "tap report verdict $verdict")
else
  notes+=(--note "partition only (HANDOFF_LEVELS=$levels): no top views and no tap report")
fi

# ============================================================================
#  Manifest
# ============================================================================
options=("${notes[@]}")
for level in $levels; do
  options+=(--run "$level=${runs[$level]}")
done
for file in "${inputs[@]}"; do
  options+=(--input "$file")
done
"$python" scripts/handoff_files.py manifest --out "$out" "${options[@]}" ||
  fail "manifest not written"
echo "handoff: done, $out/MANIFEST.txt"
