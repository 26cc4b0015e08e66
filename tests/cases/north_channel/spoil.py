#!/usr/bin/env python3
"""A congestion report with one more gcell over capacity, in the middle of the north channel."""
import sys

source, target, y = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(source).read()
entry = (
    "violation type: Vertical congestion\n"
    "\tsrcs: net:spoiled_net\n"
    "\tcomment: capacity:17 usage:18 congestion:1\n"
    f"\tbbox = (1706.4000, {y - 3.6:.4f}) - (1713.6000, {y + 3.6:.4f}) on Layer -\n"
)
open(target, "w").write(text + entry)
