#!/usr/bin/env python3
"""Setup slack histogram and failing paths by class, from flow/slack_classes.tcl's table."""
import argparse
import collections
import csv
import math
import sys


def source_of(row):
    # SRAM paths are told apart by macro, the rest by unit or port
    if row["class"] == "SRAM read":
        return row["startpoint"].rsplit("/", 1)[0]
    if row["class"] == "SRAM input setup":
        return row["endpoint"].rsplit("/", 1)[0]
    return row["unit"]


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("table")
    ap.add_argument("--bin", type=float, default=0.1)
    ap.add_argument("--low", type=float, default=-0.5)
    ap.add_argument("--high", type=float, default=1.0)
    ap.add_argument("--near", type=float, default=0.3, help="also list classes within this slack")
    args = ap.parse_args()

    with open(args.table) as f:
        rows = list(csv.DictReader(f, delimiter="\t"))
    if not rows:
        print(f"slack classes: {args.table} has no endpoint")
        return 1
    try:
        for row in rows:
            row["slack"] = float(row["slack_ns"])
    except (KeyError, ValueError) as error:
        print(f"slack classes: unreadable line in {args.table}: {error}")
        return 1

    slacks = [row["slack"] for row in rows]
    failing = [row for row in rows if row["slack"] < 0]
    print(f"endpoints {len(rows)}, worst {min(slacks):.3f} ns, failing {len(failing)}, "
          f"total {sum(row['slack'] for row in failing):.3f} ns")
    print()

    # Histogram
    counts = collections.Counter()
    for slack in slacks:
        low = math.floor(slack / args.bin) * args.bin
        low = min(max(low, args.low - args.bin), args.high)
        counts[round(low, 3)] += 1
    print(f"{'slack (ns)':>18} {'endpoints':>10}")
    for low in sorted(counts):
        if low < args.low:
            label = f"below {args.low:.1f}"
        elif low >= args.high:
            label = f"{args.high:.1f} and over"
        else:
            label = f"{low:.1f} to {low + args.bin:.1f}"
        print(f"{label:>18} {counts[low]:>10}")
    print()

    # Classes
    groups = collections.defaultdict(list)
    for row in rows:
        if row["slack"] < args.near:
            groups[(row["class"], source_of(row))].append(row["slack"])
    print(f"{'class':<22} {'source':<52} {'worst':>7} {'failing':>8} {'total':>8}")
    for (kind, source), values in sorted(groups.items(), key=lambda item: min(item[1])):
        below = [value for value in values if value < 0]
        print(f"{kind:<22} {source:<52} {min(values):7.3f} {len(below):8d} {sum(below):8.3f}")
    worst = {}
    for row in rows:
        if row["class"] not in worst or row["slack"] < worst[row["class"]]["slack"]:
            worst[row["class"]] = row
    print()
    print("worst path of each class")
    for kind, row in sorted(worst.items(), key=lambda item: item[1]["slack"]):
        print(f"  {kind:<22} {row['slack']:7.3f}  {row['startpoint']} to {row['endpoint']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
