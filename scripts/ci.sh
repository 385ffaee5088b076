#!/usr/bin/env bash
# the landing checks: lock, design and bench of the frozen release, design, bench and
# coverage of the patched release at both levels, the partition's flow through placement,
# equivalence, early sign-off, floorplan and the ECO's proof, the same for the gated
# release 2.0 with its top's mutants and the proofs of its changed top units, and for
# release 2.3
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
threads=${THREADS:-2}
eco_threads=${ECO_THREADS:-9}
partition_threads=${PARTITION_THREADS:-2}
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

# the locked limits
step lock signoff lock

# the patched RTL and testbench of release 1.2 and release 2.0's top RTL, with coverage at
# both levels and the mutants of the whole design at the 2.0 top
# The top's mutant run takes most of the time, so it starts first and runs beside the other
# checks and the flow steps below, on threads of its own. It leaves out the extra bench's
# long runs, which it would repeat four times in a row for about half an hour. They still run
# once in the coverage checks of function-vbc_hub_eco and function-vbc_hub_r2, and make
# signoff counts the mutants that only they catch.
step eco-sources make --no-print-directory eco-sources
background() {
  local name=$1
  shift
  ( step "$name" "$@" > "build/ci/$name.step" 2>&1; echo $? > "build/ci/$name.status" ) &
}
step r2-sources make --no-print-directory r2-sources
background mutants-vbc_hub_r2 signoff run signoff/vbc_hub_r2.toml --only mutants \
  -D long_runs=signoff/vbc_hub_tb.no_long_runs.toml -j "$eco_threads" --out build/signoff/ci-vbc_hub_r2.mutants
background function-ring_conc_eco signoff run signoff/ring_conc_eco.toml --only lock,design,bench,coverage \
  -j "$partition_threads" --out build/signoff/ci-ring_conc_eco
background function-vbc_hub_eco signoff run signoff/vbc_hub_eco.toml --only lock,design,bench,coverage \
  -j "$partition_threads" --out build/signoff/ci-vbc_hub_eco
background function-vbc_hub_r2 signoff run signoff/vbc_hub_r2.toml --only lock,design,bench,coverage \
  -j "$partition_threads" --out build/signoff/ci-vbc_hub_r2

# the frozen release's design and bench
step function-ring_conc signoff run signoff/ring_conc.toml --only lock,design,bench -j "$threads" --out build/signoff/ci-ring_conc
step function-vbc_hub signoff run signoff/vbc_hub.toml --only lock,design,bench -j "$threads" --out build/signoff/ci-vbc_hub

# partition flow through placement, and its netlist against the RTL
step place-ring_conc make --no-print-directory place-ring_conc THREADS="$threads"
step equivalence-ring_conc make --no-print-directory equivalence-ring_conc THREADS="$threads"

# constraints and taps of every level
step early-ring_conc signoff run signoff/ring_conc.toml --early build/ring_conc/place.def -j "$threads" --out build/signoff/ci-ring_conc.early
step synth-vbc_hub make --no-print-directory synth-vbc_hub THREADS="$threads"
step early-vbc_hub signoff run signoff/vbc_hub.toml --early build/vbc_hub/synth.v -j "$threads" --out build/signoff/ci-vbc_hub.early

# floorplan and scan targets of the placed partition
step floorplan-ring_conc make --no-print-directory floorplan-check-ring_conc

# the partition's ECO through its edit, and the edited netlist against the patched RTL
step eco-proof make --no-print-directory eco-proof THREADS="$threads"

# release 2.0: the gated partition through placement and its netlist against the RTL, the
# gated top's synthesis, the gates' enables against their clocks at both levels, early
# sign-off of both levels, and the partition's floorplan and scan targets
step place-ring_conc_r2 make --no-print-directory place-ring_conc_r2 THREADS="$threads"
step equivalence-ring_conc_r2 make --no-print-directory equivalence-ring_conc_r2 THREADS="$threads"
step synth-vbc_hub_r2 make --no-print-directory synth-vbc_hub_r2 THREADS="$threads"
step gating-checks make --no-print-directory gating-check-ring_conc_r2 gating-check-vbc_hub_r2
step early-ring_conc_r2 signoff run signoff/ring_conc_r2.toml --early build/ring_conc_r2/place.def -j "$threads" \
  --out build/signoff/ci-ring_conc_r2.early
step early-vbc_hub_r2 signoff run signoff/vbc_hub_r2.toml --early build/vbc_hub_r2/synth.v -j "$threads" \
  --out build/signoff/ci-vbc_hub_r2.early
step floorplan-ring_conc_r2 make --no-print-directory floorplan-check-ring_conc_r2

# release 2.0's changed top units against release 1.2's
step prove-release2 make --no-print-directory prove-release2

# release 2.3, release 2.2 with its function repairs: the repaired design and bench, the
# repairs' runs on it and on release 2.2's RTL, the partition's ECO on the routed 2.2
# partition through its proof and its frozen list, the top's synthesis, the gates' enables,
# and early sign-off of both levels
step r23-sources make --no-print-directory r23-sources
step function-vbc_hub_23 signoff run signoff/vbc_hub_23.toml --only lock,design,bench -j "$threads" \
  --out build/signoff/ci-vbc_hub_23
step bench-repairs make --no-print-directory bench-repairs
step bench-repairs-broken make --no-print-directory bench-repairs-broken
step eco-proof-23 make --no-print-directory eco-proof-23 THREADS="$threads"
step eco-frozen-list-23 make --no-print-directory eco-frozen-list-23
step synth-vbc_hub_23 make --no-print-directory synth-vbc_hub_23 THREADS="$threads"
step gating-checks-23 make --no-print-directory gating-check-ring_conc_23 gating-check-vbc_hub_23
step early-ring_conc_23 signoff run signoff/ring_conc_23.toml --early build/ring_conc_23/eco_edit.def -j "$threads" \
  --out build/signoff/ci-ring_conc_23.early
step early-vbc_hub_23 signoff run signoff/vbc_hub_23.toml --early build/vbc_hub_23/synth.v -j "$threads" \
  --out build/signoff/ci-vbc_hub_23.early

# the background steps
wait
for name in function-ring_conc_eco function-vbc_hub_eco function-vbc_hub_r2 mutants-vbc_hub_r2; do
  cat "build/ci/$name.step"
  if [ "$(cat "build/ci/$name.status" 2>/dev/null)" = 0 ] && grep -q "^ok $name" "build/ci/$name.step"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
