#!/usr/bin/env bash
# ============================================================================
# mutant_proofs.sh            Proofs of mutants that no port shows
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/formal
rm -rf "$work"
mkdir -p "$work/mutants"

fail() {
  echo "FAIL mutant-proofs: $*"
  exit 1
}

command -v sby >/dev/null || fail "sby is not installed"

# ============================================================================
#  Mutant 23
# ============================================================================
# Bit 1 of the read-pointer increment is held at 0. The edit is checked to
# match exactly one line, so that a change of chain_rx cannot leave the
# mutated copy equal to the original.
source_file=rtl/common/chain_rx.sv
increment="read_pointer_q <= read_pointer_q + 2'd1;"
[[ $(grep -cF "$increment" "$source_file") -eq 1 ]] ||
  fail "the read-pointer increment of mutant 23 is not found once in $source_file"
sed -e 's/^module chain_rx #(/module chain_rx_mutant23 #(/' \
    -e "s/read_pointer_q <= read_pointer_q + 2'd1;/read_pointer_q <= {1'b0, read_pointer_q[0] + 1'b1};/" \
    "$source_file" >"$work/mutants/chain_rx_mutant23.sv"
[[ $(diff "$source_file" "$work/mutants/chain_rx_mutant23.sv" | grep -c '^>') -eq 2 ]] ||
  fail "the mutated copy of chain_rx differs in other than two lines"

# ============================================================================
#  Proofs and failing variants
# ============================================================================
# Every proof must pass and every failing variant must fail. Any other
# result, a time-out or an error included, fails the target.
failed=0
count=0
for sby_file in tests/formal/*.sby; do
  name=$(basename "$sby_file" .sby)
  for task in proof fail; do
    expected=PASS
    [[ $task == fail ]] && expected=FAIL
    directory=$work/${name}_$task
    start=$SECONDS

    # sby takes the paths under [files] from its working directory
    (cd tests/formal && sby -f -d "../../$directory" "$name.sby" "$task") >"$directory.log" 2>&1
    status=$?
    seconds=$((SECONDS - start))
    result=$(awk '{print $1; exit}' "$directory/status" 2>/dev/null)
    result=${result:-ERROR}
    detail=$(grep -o 'failed assertion .* step [0-9]*' "$directory.log" | head -n 1 |
      sed -E 's/failed assertion [^.]*\.([^ ]+) at .* (step [0-9]+)/\1 at \2/')
    count=$((count + 1))
    if [[ $status -eq 0 && $result == "$expected" ]]; then
      verdict=PASS
    else
      verdict=FAIL
      failed=$((failed + 1))
    fi
    printf '%-4s  %-18s %-5s  %-7s expected %-4s  %4d s%s\n' \
      "$verdict" "$name" "$task" "$result" "$expected" "$seconds" "${detail:+  $detail}"
  done
done

if [[ $failed -ne 0 ]]; then
  echo "FAIL mutant-proofs: $failed of $count results not as expected, logs in $work"
  exit 1
fi
echo "PASS mutant-proofs: $count of $count results as expected"
