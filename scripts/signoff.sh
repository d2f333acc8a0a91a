#!/usr/bin/env bash
# ============================================================================
# signoff.sh : sign-off run and the project's own checks on one revision
# ============================================================================
# usage: scripts/signoff.sh [a|b]
#   a (default)  revision A, 850 MHz: signoff/athabasca.toml on build/athabasca
#   b            revision B, 880 MHz: signoff/athabasca_880.toml on
#                build/athabasca_880 (the kept ECO round's files)
# SIGNOFF_JOBS sets the cores of the sign-off run (default 12), so that both
# revisions can be judged side by side. SIGNOFF_MAKE_ARGS is passed to the
# make call of the clock report (for example -o of a database that a kept
# build folder holds and make would otherwise remake).

set -uo pipefail
cd "$(dirname "$0")/.."

revision=${1:-a}
case $revision in
  a)
    build=build/athabasca
    config=signoff/athabasca.toml
    clock_target=clock-report-final
    ;;
  b)
    build=build/athabasca_880
    config=signoff/athabasca_880.toml
    clock_target=clock-report-880
    ;;
  *)
    echo "usage: scripts/signoff.sh [a|b]" >&2
    exit 2
    ;;
esac
jobs=${SIGNOFF_JOBS:-12}
mkdir -p build/signoff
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

# The whole sign-off. OPEN (every miss on the pending list) exits 0. A
# release build records its figures in runs/signoff.csv, to be committed;
# SIGNOFF_ARGS set to anything else, even empty, replaces --record.
step signoff signoff run "$config" ${SIGNOFF_ARGS---record} -j "$jobs"

# Own checks. Both revisions keep revision A's floorplan and scan chains.
# shellcheck disable=SC2086
step outline   openroad -python -no_splash -exit scripts/check_floorplan.py \
                 --floorplan build/athabasca/2_floorplan.odb --placed $build/6_final.odb --chains
step slvt      openroad -python -no_splash -exit scripts/slvt_share.py $build/6_final.odb
# shellcheck disable=SC2086
# The database was judged above, so make is told not to remake it (-o):
# with both revisions judged side by side, a second make that evaluated
# the stages' input sums could race the first.
step clocks    make --no-print-directory -o $build/6_final.odb -o $build/6_final.spef \
                 ${SIGNOFF_MAKE_ARGS:-} $clock_target
step scan      env NETLIST=$build/6_final.v CHAINS=build/athabasca/reports/scan_chains.txt \
                 SCAN_SHIFT_BUILD=build/scan_shift_$revision bash scripts/scan_shift.sh
step four      env FOUR_STATE_BUILD=build/four_state_$revision bash scripts/four_state.sh

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "signoff.sh $revision: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
