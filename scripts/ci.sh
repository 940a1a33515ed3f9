#!/usr/bin/env bash
# Landing checks
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

# Run one check and record its result
check() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "ci: $name started"
  if "$@" > "$log" 2>&1; then
    echo passed > build/ci/$name.result
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    echo failed > build/ci/$name.result
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log"
  fi
}

# Check that a command fails and prints a message
expect_failure() {
  local message=$1
  shift
  if "$@" > build/ci/expect.log 2>&1; then
    echo "the bad input passed: $*"
    return 1
  fi
  grep -q -- "$message" build/ci/expect.log || { echo "no '$message' in the output of: $*"; cat build/ci/expect.log; return 1; }
}

# Sign off the sources, the bench, its coverage and its mutants on both levels, side by side
check top-function signoff run signoff/ibc_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-top &
top_job=$!
check bank-function signoff run signoff/ibc_bank.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-bank &
bank_job=$!

# Run the partition flow through global placement, with its own checks
check bank-place make bank-place
check bank-equiv make bank-equiv

# Prove the synthesized partition equal to release 1.1's, and see a broken copy differ
check bank-equiv-release make bank-equiv-release
check bank-equiv-release-bad make bank-equiv-release-bad
check bank-early signoff run signoff/ibc_bank.toml --early build/bank/5_place.def -j 4 --out build/signoff/ci-bank-early

# Synthesize the top and check its constraints
check top-synth make top-synth
check top-early signoff run signoff/ibc_top.toml --early build/top-synth/ibc_top.v -j 4 --out build/signoff/ci-top-early

# Run the four-state simulation after reset, and its failing case
check xprop make xprop
check xprop-bad make xprop-bad

# See the unit benches fail on planted faults, the partition's surviving mutants among them
check unit-benches-bad make unit-benches-bad

# Check the floorplan and scan targets, on the placed partition and on a bad input
check floorplan make bank-floorplan-check
check floorplan-bad make floorplan-check-bad

# Check the hand-off and sign-off summaries and the integration notes' tables on bad inputs
check handoff-bad make handoff-bad
check summary-bad make signoff-summary-bad
check doc-figures-bad make doc-figures-bad

# See the tip spacing check pass on a clean layout and fail on each of its rules and on a missing layer
check short-edges-bad make short-edges-bad

wait $top_job $bank_job

# Count the results
passed=$(grep -l passed build/ci/*.result | wc -l)
failed=$(grep -l failed build/ci/*.result | wc -l)
echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
