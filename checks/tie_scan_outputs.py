#!/usr/bin/env python3
"""Copy of a layout netlist with its scan outputs tied low, as the RTL has them."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--chains", type=int, required=True)
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

pattern = re.compile(r"^(\s*assign\s+scan_out\[(\d+)\]\s*=\s*)[^;]+;", re.MULTILINE)
found = sorted(int(match.group(2)) for match in pattern.finditer(text))
if found != list(range(args.chains)):
    sys.exit(f"FAIL scan outputs driven by assign: {found}, expected 0 to {args.chains - 1}")

with open(args.out, "w") as out:
    out.write(pattern.sub(lambda match: match.group(1) + "1'b0;", text))
print(f"tied {len(found)} scan outputs low in {args.out}")
