#!/usr/bin/env python3
# ============================================================================
# rev_b_compare.py : compare two ECO rounds' sign-off reports
# ============================================================================
# Usage: rev_b_compare.py PREVIOUS.json CURRENT.json [--row ROUND]
#        rev_b_compare.py - CURRENT.json [--row ROUND]   (first round)
#
# Reads sign-off's report.json of two successive revision B rounds (each
# run with --only on the round's database) and decides whether the loop
# goes on. A round regresses when any figure below is worse than the
# previous round's, or when a check that passed before now fails, or a
# failing check has more failing items. This is the stopping rule of the
# analyze-and-fix loop in the Timing closure automation guide (section
# "ECOs and incremental closure"): compare violators against the previous
# iteration and stop if any check gets worse.
#
# Exit status: 0 the round is no worse and something is still open,
#              3 every check that was run passed (the loop is done),
#              1 the round regressed (keep the previous round),
#              2 a report is missing, unreadable or lacks a figure.
# --row prints one CSV line of the round's figures for runs/.

import json
import sys

# Figures where larger is better; each must be present in every report
SLACK_FIGURES = ["setup_slack_ns", "hold_slack_ns"]


def fail(message):
    print(f"rev_b_compare: {message}", file=sys.stderr)
    sys.exit(2)


def load(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    for key in ("figures", "checks", "verdict"):
        if key not in report:
            fail(f"{path} has no '{key}'")
    for figure in SLACK_FIGURES:
        if not isinstance(report["figures"].get(figure), (int, float)):
            fail(f"{path} has no figure {figure}")
    if not report["checks"]:
        fail(f"{path} judged no check")
    return report


def failing_items(check):
    """Items of a check that did not pass; a failed check without items
    counts as one."""
    items = check.get("items", [])
    bad = [item for item in items if item.get("status") not in ("pass", "na")]
    if check.get("status") in ("pass", "na"):
        return 0
    return max(len(bad), 1)


def main(argv):
    args = [a for a in argv if not a.startswith("--")]
    row = "--row" in argv
    if row:
        index = argv.index("--row")
        if index + 1 >= len(argv):
            fail("--row needs a round number")
        round_name = argv[index + 1]
        args = [a for a in args if a != round_name]
    if len(args) != 2:
        fail("usage: rev_b_compare.py PREVIOUS.json|- CURRENT.json [--row ROUND]")
    previous = None if args[0] == "-" else load(args[0])
    current = load(args[1])

    if row:
        figures = current["figures"]
        failing = {name: failing_items(check) for name, check in current["checks"].items()}
        print(",".join([round_name, current["verdict"]]
                       + [f"{figures[f]:.6f}" for f in SLACK_FIGURES]
                       + [f"{name}:{count}" for name, count in sorted(failing.items())]))

    regressed = []
    if previous is not None:
        for figure in SLACK_FIGURES:
            before = previous["figures"][figure]
            after = current["figures"][figure]
            if after < before:
                regressed.append(f"{figure} {before:.6f} -> {after:.6f}")
        for name, check in current["checks"].items():
            if name not in previous["checks"]:
                fail(f"check {name} was not run in the previous round")
            before = failing_items(previous["checks"][name])
            after = failing_items(check)
            if after > before:
                regressed.append(f"{name}: {before} -> {after} failing items")
    for line in regressed:
        print(f"regressed: {line}")
    if regressed:
        return 1
    if all(failing_items(check) == 0 for check in current["checks"].values()):
        print("every check run passed")
        return 3
    print("no check regressed; still open: "
          + ", ".join(name for name, check in current["checks"].items() if failing_items(check)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
