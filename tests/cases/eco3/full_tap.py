#!/usr/bin/env python3
"""A spoiled patch selection: its first tap moved to a net that already has 8 loads."""
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "eco"))
from id_patch import Netlist  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--signals", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--record", required=True)
arguments = parser.parse_args()
signals = json.load(open(arguments.signals))
netlist = Netlist(arguments.netlist)
full = sorted(net for net in netlist.driver if netlist.fanout(net) == 8 and not net.startswith("spare_"))
if not full:
    sys.exit("full_tap: no net with 8 loads")
first = sorted(signals["ports"])[0]
signals["ports"][first] = full[0]
json.dump(signals, open(arguments.out, "w"), indent=1)
open(arguments.record, "w").write(full[0] + "\n")
print(f"full_tap: {first} moved to {full[0]}")
