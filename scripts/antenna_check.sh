#!/usr/bin/env bash
# ============================================================================
# antenna_check.sh            Strict antenna deck on the merged top GDS
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# ============================================================================
#  Inputs
# ============================================================================
# klayout resolves a relative report path against the layout's folder, not
# the working folder, so every path is made absolute.
results=build/orkney/results/ihp-sg13g2/orkney/base
gds=$(realpath -m "${GDS:-$results/6_final.gds}")
top_db=$(realpath -m "${TOP_DB:-$results/6_final.odb}")
march_db=$(realpath -m "${MARCH_DB:-build/march/results/ihp-sg13g2/march/base/6_final.odb}")
work=$(realpath -m "${ANTENNA_WORK:-build/checks/antenna}")
threads=${NUM_CORES:-4}
time_limit=${ANTENNA_TIME_LIMIT:-7200}
ratio_limit=200

# The strict deck reads a few cell inputs slightly above the kit's limit
# where OpenROAD's check passes them (200.2 in the build of Release 1.2,
# up to 203.7 before), and the sign-off command's guidance for this deck
# lets a ratio up to 220 stand. Every marker over 200 is listed, and one
# over 220, or of a rule without a ratio, fails.
fail_limit=220
python=${PYTHON_EXE:-python3}
helper=scripts/antenna_markers.py
kit_decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit_deck=$kit_decks/antenna.drc
start=$SECONDS

fail() {
  echo "Run time: $((SECONDS - start)) s"
  echo "FAIL antenna_check: $*"
  exit 1
}

for tool in klayout openroad "$python" /usr/bin/time timeout; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
for file in "$gds" "$top_db" "$march_db" "$kit_deck" "$helper"; do
  [[ -f $file ]] || fail "missing input $file"
done
rm -rf "$work"
mkdir -p "$work"
echo "GDS:                $gds"
echo "Top database:       $top_db"
echo "Partition database: $march_db"

# ============================================================================
#  Strict deck
# ============================================================================
# The kit's deck judges a net by the with-diode limit when a diode lies
# anywhere on it, even one that only a higher metal joins. The copy counts
# a diode at a metal only where it is joined at or below that metal. Each
# edited line must be found exactly once, so that a changed kit deck fails
# here instead of quietly giving the plain deck.
deck=$work/strict.drc
for pattern in 'area(d) > 0.16 ? 1 : 0' '{ var =>' 'area(#{var})'; do
  found=$(grep -cF "$pattern" "$kit_deck")
  [[ $found == 1 ]] || fail "kit deck $kit_deck has '$pattern' $found times, expected once"
done
found=$(grep -c '^ *script_dir = ' "$kit_deck")
[[ $found == 1 ]] || fail "kit deck $kit_deck has $found script_dir lines, expected one"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$kit_decks'|" "$kit_deck" >"$deck"
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var}) / area'; do
  grep -qF "$pattern" "$deck" || fail "strict deck lacks '$pattern'"
done
grep -qF 'area(d) > 0.16 ? 1 : 0' "$deck" && fail "strict deck still counts a diode anywhere on the net"

# ============================================================================
#  Merged layout
# ============================================================================
"$python" "$helper" gds "$gds" orkney || fail "GDS check did not finish"

# ============================================================================
#  Deck run
# ============================================================================
report=$work/antenna.lyrdb
echo "Deck run on $threads threads, time limit $time_limit s"
deck_start=$SECONDS
/usr/bin/time -v -o "$work/time.log" timeout --kill-after=60 "$time_limit" \
  klayout -b -r "$deck" -rd input="$gds" -rd topcell=orkney -rd report="$report" -rd threads="$threads" \
  >"$work/klayout.log" 2>&1
status=$?
deck_time=$((SECONDS - deck_start))
memory=$(awk -F': ' '/Maximum resident set size/ {printf "%.2f", $2 / 1048576}' "$work/time.log")
echo "Deck run time: $deck_time s, peak memory ${memory:-unknown} GiB"
((deck_time >= time_limit)) && fail "deck stopped at the time limit of $time_limit s, see $work/klayout.log"
((status == 0)) || fail "klayout exited with $status, see $work/klayout.log"
[[ -s $report ]] || fail "klayout wrote no report $report"

# ============================================================================
#  Markers and nets
# ============================================================================
"$python" "$helper" locate "$report" "$gds" orkney "$work/markers.json" || fail "report not read"
openroad -python -no_init -exit "$helper" nets "$work/markers.json" "$top_db" "$march_db" "$work/nets.json" \
  >"$work/nets.log" 2>&1 || fail "markers not mapped to nets, see $work/nets.log"
[[ -s $work/nets.json ]] || fail "no net map written, see $work/nets.log"
"$python" "$helper" list "$work/nets.json" "$ratio_limit" | tee "$work/markers.txt"
[[ ${PIPESTATUS[0]} == 0 ]] || fail "marker listing failed"

# ============================================================================
#  Verdict
# ============================================================================
counts=$("$python" -c '
import json, sys
rows = json.load(open(sys.argv[1]))
limit = float(sys.argv[2])
failing = sum(1 for row in rows if row["ratio"] is None or row["ratio"] > limit)
print(len(rows), failing)' "$work/nets.json" "$fail_limit") || fail "net map $work/nets.json not read"
read -r markers failing <<<"$counts"
((failing == 0)) ||
  fail "$failing of $markers antenna markers on $gds over a ratio of $fail_limit or without a ratio"
echo "Run time: $((SECONDS - start)) s"
if ((markers == 0)); then
  echo "PASS antenna_check: no antenna marker on $gds"
else
  echo "PASS antenna_check: $markers markers on $gds, every one between $ratio_limit and $fail_limit, listed above"
fi
