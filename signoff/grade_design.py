#!/usr/bin/env python3
"""Write the design file of a speed grade from design.json.

The grade's file differs from design.json only in the core clock's period and target, which
the bench takes as its clock period. The written file is committed; --check fails when the
committed file is not what this script writes today.

    python3 signoff/grade_design.py --period 7.5 --out signoff/design_133.json [--check]
"""
import argparse
import json
import sys


def grade(design, clock, period):
    out = json.loads(json.dumps(design))
    found = [c for c in out["clocks"] if c["port"] == clock]
    if len(found) != 1:
        raise SystemExit(f"design.json has {len(found)} clocks on port {clock}, not one")
    found[0]["period_ns"] = period
    found[0]["target_ns"] = period
    return out


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--design", default="design.json")
    ap.add_argument("--clock", default="clk")
    ap.add_argument("--period", type=float, required=True)
    ap.add_argument("--out", required=True)
    ap.add_argument("--check", action="store_true", help="compare with the committed file instead of writing it")
    args = ap.parse_args()
    with open(args.design) as f:
        text = json.dumps(grade(json.load(f), args.clock, args.period), indent=2) + "\n"
    if args.check:
        try:
            with open(args.out) as f:
                committed = f.read()
        except OSError as e:
            print(f"grade design: cannot read {args.out}: {e}")
            return 1
        if committed != text:
            print(f"grade design: {args.out} is not what signoff/grade_design.py writes from {args.design}")
            return 1
        print(f"grade design: {args.out} matches {args.design} at clk {args.period} ns")
        return 0
    with open(args.out, "w") as f:
        f.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
