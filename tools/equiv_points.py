#!/usr/bin/env python3
"""The compare points that an equivalence job found to differ, read from its report.json.

One line a point: the golden register's name and what differs there (data, clear, ...), and one
line for each register that has no partner, with the design it belongs to. The job's log shortens
long lists ("and 4 more"); the report holds them whole. Fails on a report that lacks the
diagnosis, leaves points undecided, or lists fewer failing points than it counted.
"""

import json
import sys


def main():
    if len(sys.argv) != 2:
        print("usage: equiv_points.py report.json", file=sys.stderr)
        return 2
    try:
        report = json.load(open(sys.argv[1]))
        diagnosis = report["diagnosis"]
        failing = diagnosis["failing"]
        unmatched = diagnosis["unmatched"]
        counted = diagnosis["failing_found"]
        undecided = diagnosis["undecided"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"equiv_points: {sys.argv[1]}: no diagnosis ({type(error).__name__} {error})", file=sys.stderr)
        return 1
    if undecided:
        print(f"equiv_points: {undecided} points undecided", file=sys.stderr)
        return 1
    if counted != len(failing):
        print(f"equiv_points: {counted} failing points counted, {len(failing)} listed", file=sys.stderr)
        return 1
    for point in failing:
        name, _, kind = point["golden"].rpartition(":")
        print(f"{name} {kind}")
    for register in unmatched:
        print(f"{register['register']} unpaired-{register['design']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
