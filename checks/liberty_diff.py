#!/usr/bin/env python3
"""Arcs whose values differ between two timing models of the block, at the first table point."""

import argparse
import re
import sys


def arcs(path):
    """(pin, related pin, timing type, table) -> first value, for every timing table."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL {path}: {error}")
    found = {}
    pin = related = kind = None
    depth = 0
    pin_depth = timing_depth = None
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', stripped)
        if match:
            pin, pin_depth = match[1], depth
        if re.match(r"timing\s*\(", stripped):
            timing_depth, related, kind = depth, None, None
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?', stripped)
        if match:
            related = match[1]
        match = re.match(r'timing_type\s*:\s*"?([^";]+)"?', stripped)
        if match:
            kind = match[1]
        match = re.match(r'(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\s*\(', stripped)
        if match and timing_depth is not None:
            table = match[1]
        match = re.match(r'values\s*\(\s*"([^"]*)"', stripped)
        if match and timing_depth is not None and pin is not None:
            first = float(match[1].split(",")[0])
            found[(pin, str(related), str(kind), table)] = first
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
        if pin_depth is not None and depth <= pin_depth:
            pin, pin_depth = None, None
    if not found:
        sys.exit(f"FAIL {path}: no timing tables read")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--threshold-ns", type=float, default=0.001)
    arguments = parser.parse_args()
    before, after = arcs(arguments.before), arcs(arguments.after)
    if set(before) != set(after):
        print(f"arcs only before: {len(set(before) - set(after))}, only after: {len(set(after) - set(before))}")
        for key in sorted(set(before) ^ set(after))[:20]:
            print("  ", key)
    changed = [(key, before[key], after[key]) for key in sorted(set(before) & set(after))
               if abs(after[key] - before[key]) >= arguments.threshold_ns]
    print(f"{len(before)} tables before, {len(after)} after, {len(changed)} differ by "
          f"{arguments.threshold_ns * 1000:.1f} ps or more at the first table point")
    for (pin, related, kind, table), old, new in sorted(changed, key=lambda item: -abs(item[2] - item[1])):
        print(f"{pin:16} {str(related):8} {str(kind):16} {table:16} {old:8.3f} {new:8.3f} {new - old:+8.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
