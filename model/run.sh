#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
mkdir -p "$out"

command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)" >&2; exit 1; }

threads=2
limit=300
status=0

check() {
  local name=$1
  local deadlock=$2

  rumur --threads "$threads" --deadlock-detection "$deadlock" \
        --output "$out/$name.c" "$root/model/$name.m"
  gcc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  local start=$SECONDS
  local code=0
  timeout "$limit" "$out/$name" >"$out/$name.log" 2>&1 || code=$?
  local seconds=$((SECONDS - start))

  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1 || true)
  if [ "$code" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    echo "PASS $name: $states in ${seconds}s"
  elif [ "$code" -eq 124 ]; then
    echo "FAIL $name: over ${limit}s" >&2
    status=1
  else
    echo "FAIL $name: exit $code, see $out/$name.log" >&2
    grep -m1 -A2 'error trace' "$out/$name.log" >&2 || true
    status=1
  fi
}

# The message model checks deadlock through its drain rules, so a state
# whose only moves leave it unchanged is an error there. The pipeline model
# may idle, and checks progress through its liveness properties instead.
check ordering_messages stuttering
check ordering_pipeline off

exit $status
