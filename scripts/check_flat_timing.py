#!/usr/bin/env python3
"""Fail on any negative slack of the flat timing runs unless the pending list names it, and give their figures as tables."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from check_floorplan import read_pending  # noqa: E402

RUNS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
HANDOFF = [("func", "setup", "SS"), ("func", "hold", "FF"), ("shift", "setup", "SS"), ("shift", "hold", "FF")]
CHECKS = ["setup", "hold"]
CATEGORIES = ["all", "register", "input", "output"]
BANKS = [f"u_bank{index}" for index in range(8)]
CLOCKS = ["clk", "ring_clk"]
LEVELS = ["partition", "top", "all"]


def number(text):
    return None if text == "none" else float(text)


def read_summary(path):
    """Mode, corner and the figures of one run's summary report."""
    run = {"slack": {}, "boundary": {}, "reference": {}, "clock": {}}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "mode" and len(words) == 4:
            run["mode"], run["corner"] = words[1], words[3]
        elif words[0] == "slack" and len(words) == 4:
            run["slack"][words[1], words[2]] = number(words[3])
        elif words[0] == "boundary" and len(words) == 7:
            run["boundary"][words[1], words[2], "into"] = number(words[4])
            run["boundary"][words[1], words[2], "out"] = number(words[6])
        elif words[0] == "reference" and len(words) >= 5:
            run["reference"][words[1]] = (float(words[2]), int(words[4]))
        elif words[0] == "clock" and len(words) == 12:
            run["clock"][words[1]] = {name: float(value) for name, value in zip(words[2::2], words[3::2])}
    return run


def ordered(runs):
    return [(key, runs[key]) for key in RUNS if key in runs]


def slack_text(value):
    return "missing" if value is None else f"{value:+.2f}"


def slack_failure(label, value):
    """The failure of one slack figure, or None where it is met."""
    if value is None:
        return f"{label}: no figure"
    return f"{label}: {value:+.2f} ps" if value < 0 else None


def pending_key(failure):
    """Pending key of a negative figure, such as flat_func_SS_setup_output, or None for a failure that
    is no measured miss (a missing file, run or figure), which no row can hold open."""
    match = re.fullmatch(r"(.+): -[0-9.]+ ps", failure)
    return "flat_" + re.sub(r"[^A-Za-z0-9]+", "_", match[1]).strip("_") if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summaries", nargs="+", help="summary reports of the flat runs")
    parser.add_argument("--pending", default=str(Path(__file__).resolve().parents[1] / "signoff" / "pending"))
    arguments = parser.parse_args()
    pending = {key: reason for key, reason in read_pending(arguments.pending).items() if key.startswith("flat_")}

    failures = []
    runs = {}
    for path in arguments.summaries:
        if not Path(path).is_file():
            failures.append(f"{path}: missing")
            continue
        run = read_summary(path)
        if "mode" not in run:
            failures.append(f"{path}: no mode and corner line")
            continue
        runs[run["mode"], run["corner"]] = run
    for mode, corner in RUNS:
        if (mode, corner) not in runs:
            failures.append(f"{mode} {corner}: no summary")

    # SLACK
    print(f"{'Run':<10} {'Check':<6} " + " ".join(f"{name:>9}" for name in CATEGORIES))
    for (mode, corner), run in ordered(runs):
        for check in CHECKS:
            values = [run["slack"].get((check, category)) for category in CATEGORIES]
            print(f"{mode + ' ' + corner:<10} {check:<6} " + " ".join(f"{slack_text(value):>9}" for value in values))
            for category, value in zip(CATEGORIES, values):
                failures.append(slack_failure(f"{mode} {corner} {check} {category}", value))

    # PARTITION BOUNDARIES
    # Every figure is judged, and the table gives setup at SS and hold at FF.
    for (mode, corner), run in ordered(runs):
        for (bank, check, side), value in sorted(run["boundary"].items()):
            failures.append(slack_failure(f"{mode} {corner} {bank} {check} {side}", value))
        found = {bank for bank, check, side in run["boundary"]}
        failures += [f"{mode} {corner} {bank}: no boundary figures" for bank in BANKS if bank not in found]
    print(f"\n{'Copy':<8} " + " ".join(f"{mode + ' ' + check + ' ' + corner + ' in/out':>24}" for mode, check, corner in HANDOFF))
    for bank in BANKS:
        cells = []
        for mode, check, corner in HANDOFF:
            figures = runs.get((mode, corner), {"boundary": {}})["boundary"]
            cells.append(" / ".join(slack_text(figures.get((bank, check, side))) for side in ("into", "out")))
        print(f"{bank:<8} " + " ".join(f"{cell:>24}" for cell in cells))

    # CLOCKS
    # The specification sets no figure for skew or insertion delay, so these are given, not judged.
    print()
    for (mode, corner), run in ordered(runs):
        for clock in CLOCKS:
            if clock not in run["reference"]:
                failures.append(f"{mode} {corner}: no reference for {clock}")
                continue
            mean, count = run["reference"][clock]
            print(f"{mode} {corner}: {clock} port budgets count from {mean:.2f} ps, the mean over {count} top port registers")
        for level in LEVELS:
            figures = run["clock"].get(level)
            if figures is None:
                failures.append(f"{mode} {corner}: no clock figures for the {level} registers")
                continue
            print(f"{mode} {corner}: clk to {level} registers ({figures['registers']:.0f}): insertion "
                  f"{figures['min']:.2f} to {figures['max']:.2f} ps, mean {figures['mean']:.2f}, skew {figures['skew']:.2f} ps")

    print("Skew and insertion delay are given, not judged: the specification sets no figure for them.")

    # A figure that the pending list names is open, not failed; a row under which nothing fails
    # must be removed.
    failed, opened, used = [], [], set()
    for failure in filter(None, failures):
        key = pending_key(failure)
        if key in pending:
            opened.append(f"{key}: {failure} (pending: {pending[key]})")
            used.add(key)
        else:
            failed.append(failure)
    failures = failed + [f"pending row {key}: nothing fails under it, so the row must be removed"
                         for key in pending if key not in used]
    print()
    for item in opened:
        print(f"OPEN {item}")
    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "OPEN" if opened else "PASS"
    print(f"flat timing: {verdict}, {len(runs)} runs, {len(failures)} failures, "
          f"{len(opened)} open")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
