#!/usr/bin/env bash
# the landing checks: lock, design and bench with mutants at both levels, the
# partition's flow through placement, equivalence, early sign-off and floorplan
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
threads=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ok $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log"
  fi
}

# generated cases match their generator
step cases make --no-print-directory check-cases

# lock, design, bench and mutants
step lock signoff lock
step function-ring_conc signoff run signoff/ring_conc.toml --only lock,design,bench -j "$threads" --out build/signoff/ci-ring_conc
step function-vbc_hub signoff run signoff/vbc_hub.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci-vbc_hub

# partition flow through placement, and its netlist against the RTL
step place-ring_conc make --no-print-directory place-ring_conc THREADS="$threads"
step equivalence-ring_conc make --no-print-directory equivalence-ring_conc THREADS="$threads"

# constraints and taps of every level
step early-ring_conc signoff run signoff/ring_conc.toml --early build/ring_conc/place.def -j "$threads" --out build/signoff/ci-ring_conc.early
step synth-vbc_hub make --no-print-directory synth-vbc_hub THREADS="$threads"
step early-vbc_hub signoff run signoff/vbc_hub.toml --early build/vbc_hub/synth.v -j "$threads" --out build/signoff/ci-vbc_hub.early

# floorplan and scan targets of the placed partition
step floorplan-ring_conc make --no-print-directory floorplan-check-ring_conc

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
