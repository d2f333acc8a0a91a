#!/usr/bin/env bash
# ============================================================================
# rev_b.sh : revision B's ECO rounds at 880 MHz, judged round by round
# ============================================================================
# Round N (flow/rev_b.mk) repairs the database of round N-1 (round 1:
# revision A's final database) on its extraction, routes, fills and
# extracts again. Each round's database is then judged by sign-off's logic
# and timing groups against the 880 MHz configuration, in a folder of its
# own, and compared with the round before (scripts/rev_b_compare.py). The
# loop stops when every judged check passes, when a check regresses (the
# round before is kept), or after REVB_MAX_ROUNDS rounds. The kept round
# becomes build/athabasca_880/6_final.* and its GDS (make rev-b).
#
# A round whose own extraction (the final stage's, for each corner) meets
# setup and hold is the last round: its sign-off run is the whole run that
# follows (scripts/signoff.sh b), so the partial run is not made for it.
# Its row then says 'whole run' in place of a verdict.
#
# The table of rounds goes to build/athabasca_880/rounds.csv: round,
# verdict of the partial run, setup and hold worst slack (ns), and the
# failing items of each judged check.

set -uo pipefail
cd "$(dirname "$0")/.."

max=${REVB_MAX_ROUNDS:-3}
dir=build/athabasca_880
mkdir -p "$dir" build/signoff
table=$dir/rounds.csv
echo "round,verdict,setup_slack_ns,hold_slack_ns,failing_items" > "$table"

previous=-
kept=0
for n in $(seq 1 "$max"); do
  echo "==== round $n: ECO, route, fill and extraction"
  make --no-print-directory "$dir/r$n/6_final.odb" || { echo "round $n: build failed"; exit 1; }
  log=$dir/r$n/logs/6_final.log
  setup=$(grep '^worst slack max' "$log" | tail -1 | awk '{print $4}')
  hold=$(grep '^worst slack min' "$log" | tail -1 | awk '{print $4}')
  if [[ -z $setup || -z $hold ]]; then
    echo "round $n: the final stage's log $log gives no worst slack"
    exit 1
  fi
  echo "round $n: the final stage's extraction reads setup $setup ps, hold $hold ps"
  if awk -v s="$setup" -v h="$hold" 'BEGIN {exit !(s >= 0 && h >= 0)}'; then
    echo "$n,whole run,$(awk -v s="$setup" 'BEGIN {print s / 1000}'),$(awk -v h="$hold" 'BEGIN {print h / 1000}')," >> "$table"
    kept=$n
    echo "round $n: setup and hold met on its own extraction; the whole run judges it"
    break
  fi
  out=build/signoff/athabasca_880_r$n
  echo "==== round $n: sign-off's logic and timing groups"
  signoff run signoff/athabasca_880.toml --only logic,timing \
    -D database="$dir/r$n/6_final.odb" --out "$out" -j 12 > "$out.log" 2>&1
  tail -1 "$out.log"
  python3 scripts/rev_b_compare.py "$previous" "$out/report.json" --row "$n" | tee "$dir/r$n/compare.txt"
  status=${PIPESTATUS[0]}
  head -1 "$dir/r$n/compare.txt" >> "$table"
  case $status in
    0) kept=$n; previous=$out/report.json ;;
    3) kept=$n; echo "round $n: every judged check passed"; break ;;
    1) echo "round $n regressed: round $kept is kept"; break ;;
    *) echo "round $n: the comparison could not be made"; exit 1 ;;
  esac
done

if [[ $kept -eq 0 ]]; then
  echo "no round is kept: round 1 regressed against nothing, which cannot happen"
  exit 1
fi
echo "==== kept round $kept"
make --no-print-directory REVB_ROUNDS="$kept" rev-b
