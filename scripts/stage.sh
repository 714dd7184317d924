#!/usr/bin/env bash
# ============================================================================
# stage.sh                    Runs a flow stage when its inputs changed
# ============================================================================
#
# Usage: stage.sh STAMP INPUT... -- COMMAND...
# The stage runs again only when the content of an input, or the command,
# differs from the last successful run. Dates play no part.
set -euo pipefail

stamp=$1
shift
inputs=()
while [[ $# -gt 0 && $1 != "--" ]]; do
  inputs+=("$1")
  shift
done
shift

for input in "${inputs[@]}"; do
  if [[ ! -e $input ]]; then
    echo "stage.sh: input $input is missing" >&2
    exit 1
  fi
done

digest=$( { printf '%s\n' "$*"
            for input in "${inputs[@]}"; do
              printf '%s\n' "$input"
              if [[ -d $input ]]; then
                find "$input" -type f -print0 | sort -z | xargs -0 -r sha256sum
              else
                sha256sum "$input"
              fi
            done; } | sha256sum | cut -c1-64)

if [[ -f $stamp && $(cat "$stamp") == "$digest" ]]; then
  echo "$(basename "$stamp"): inputs unchanged, not run"
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
"$@"
echo "$digest" > "$stamp"
