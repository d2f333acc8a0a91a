#!/usr/bin/env bash
# ============================================================================
# ci.sh : integration checks run on every landing
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  local start=$SECONDS
  shift
  echo "==== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "==== $name: pass, $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "==== $name: FAIL, $((SECONDS - start)) s"
  fi
}

# Reference model
step model python3 -m pytest -q model

# CI builds in a folder of its own, so that the release build keeps its
# databases
flow_build=build/ci/athabasca
mkdir -p build/signoff

# Coverage and mutants run beside the flow, which has 8 threads
signoff run signoff/athabasca.toml --only lock,design,coverage,mutants \
  --out build/signoff/ci-function -j 6 > build/signoff/ci-function.log 2>&1 &
function_job=$!

# Flow to the legally placed database, without the timing-driven mode,
# with its own checks
step flow make ci-flow BUILD_DIR=$flow_build PLACE_TIMING_DRIVEN=0

# The goals need the bench's figures and the die area from the same run
signoff run signoff/athabasca.toml --only bench,placement,goals -D database=$flow_build/3_place.odb \
  --out build/signoff/ci-goals -j 6 > build/signoff/ci-goals.log 2>&1 &
goals_job=$!

# Constraints and taps of both modes on the placed database
step signoff-early signoff run signoff/athabasca.toml --early $flow_build/3_place.odb \
  --out build/signoff/ci-early -j 8

step signoff-goals wait "$goals_job"
cat build/signoff/ci-goals.log

step signoff-function wait "$function_job"
cat build/signoff/ci-function.log

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
echo "ci: $SECONDS s"
[[ $failed -eq 0 ]]
