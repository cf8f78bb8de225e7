#!/usr/bin/env python3
"""Fail on negative setup or hold slack or router violations of a stage unless the pending list names them."""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from check_floorplan import read_pending  # noqa: E402


def read_summary(path, hold):
    """Slack (ps) from a stage summary: lines 'wns max X', 'tns max Y' and, with hold, 'worst slack min Z'."""
    figures = {}
    for line in Path(path).read_text().splitlines():
        match = re.fullmatch(r"\s*(wns max|tns max|worst slack min) (-?[0-9.]+)\s*", line)
        if match:
            figures[match[1]] = float(match[2])
    missing = {"wns max", "tns max"} | ({"worst slack min"} if hold else set())
    missing -= figures.keys()
    if missing:
        raise SystemExit(f"FAIL {path}: no {' or '.join(sorted(missing))} line")
    return figures


def count_violations(path):
    """Router markers in a DRC report, one 'violation type:' line each."""
    return sum(1 for line in Path(path).read_text().splitlines() if line.startswith("violation type:"))


def judge(key, passed, text, pending):
    """Print the verdict of one item; returns 1 for a failure."""
    if passed:
        print(f"PASS {key}: {text}")
        if key in pending:
            print(f"FAIL pending row {key}: nothing fails under it, so the row must be removed")
            return 1
        return 0
    if key in pending:
        print(f"OPEN {key}: {text} (pending: {pending[key]})")
        return 0
    print(f"FAIL {key}: {text}")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("stage")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--drc", help="router DRC report of the stage")
    parser.add_argument("--hold", action="store_true", help="the summary holds the stage's hold slack")
    parser.add_argument("--pending", default=str(Path(__file__).resolve().parents[1] / "signoff" / "pending"))
    arguments = parser.parse_args()

    pending = read_pending(arguments.pending)
    figures = read_summary(arguments.summary, arguments.hold)
    text = f"setup WNS {figures['wns max']:.1f} ps, TNS {figures['tns max'] / 1000:.3f} ns"
    # A slack just below zero is printed as -0.00, and its sign still fails it.
    failures = judge(f"slack_{arguments.level}_{arguments.stage}", math.copysign(1, figures["wns max"]) > 0,
                     text, pending)
    if arguments.hold:
        hold = figures["worst slack min"]
        failures += judge(f"hold_{arguments.level}_{arguments.stage}", math.copysign(1, hold) > 0,
                          f"hold WNS {hold:.2f} ps", pending)
    if arguments.drc:
        violations = count_violations(arguments.drc)
        failures += judge(f"drc_{arguments.level}_{arguments.stage}", violations == 0,
                          f"{violations} router violations", pending)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
