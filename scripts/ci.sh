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
  shift
  echo "==== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "==== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "==== $name: FAIL"
  fi
}

# Reference model
step model python3 -m pytest -q model

# Bench, coverage and mutants run beside the flow, which has 8 threads
mkdir -p build/signoff
signoff run signoff/athabasca.toml --only lock,design,bench,coverage,mutants,goals \
  --out build/signoff/ci-function -j 6 > build/signoff/ci-function.log 2>&1 &
function_job=$!

# Flow through global placement and scan stitching, with its own checks
step flow make ci-flow

step signoff-function wait "$function_job"
cat build/signoff/ci-function.log

# Constraints and taps of both modes on the placed database
step signoff-early signoff run signoff/athabasca.toml --early build/athabasca/3_2_scan_stitch.odb -j 8

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
